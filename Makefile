# ----------------------------------------------------------------------------
# Makefile : rxdf from RTL to GDS and hand-off views
# ----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
EMPTY       :=
SPACE       := $(EMPTY) $(EMPTY)
COMMA       := ,

# Layout variant: 1g25r builds release 3.2 from release 3.1's sources with the
# repair patch on top, in release 3.0's die. The others build earlier
# layouts: base release 1.0 from rtl/, 1g25 release 2.0 from release 1.1's
# patched sources, 1g25lp release 2.1 from those sources with the clock gating
# patch on top, and 1g25n release 3.0, the narrow die, from release 2.1's
# sources. Each has a build folder of its own. The constraints read the grade
# from RXDF_GRADE.
VARIANT     ?= base
ECO_BUILD   := $(abspath build/eco)
ECO_SOURCE  := build/eco/source
POWER_BUILD := $(abspath build/power)
POWER_SOURCE := build/power/source
REPAIR_BUILD  := $(abspath build/repair)
REPAIR_SOURCE := build/repair/source
RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
RTL_ORDER   := $(filter %_pkg.sv,$(RTL_SOURCES)) $(filter-out %_pkg.sv,$(RTL_SOURCES))
ifeq ($(VARIANT),base)
FLOW_BUILD  := $(abspath build/flow)
RTL_FILES   ?= $(RTL_ORDER)
SOURCE_KEY  :=
else ifeq ($(VARIANT),1g25)
FLOW_BUILD  := $(abspath build/1g25)
RTL_FILES   ?= $(addprefix $(ECO_SOURCE)/,$(RTL_ORDER))
SOURCE_KEY  := $(ECO_BUILD)/design.json
export RXDF_GRADE := 1g25
else ifeq ($(VARIANT),1g25lp)
FLOW_BUILD  := $(abspath build/1g25lp)
RTL_FILES   ?= $(addprefix $(POWER_SOURCE)/,$(RTL_ORDER))
SOURCE_KEY  := $(POWER_BUILD)/design.json
export RXDF_GRADE := 1g25
else ifeq ($(VARIANT),1g25n)
FLOW_BUILD  := $(abspath build/1g25n)
RTL_FILES   ?= $(addprefix $(POWER_SOURCE)/,$(RTL_ORDER))
SOURCE_KEY  := $(POWER_BUILD)/design.json
export RXDF_GRADE := 1g25
else ifeq ($(VARIANT),1g25r)
FLOW_BUILD  := $(abspath build/1g25r)
RTL_FILES   ?= $(addprefix $(REPAIR_SOURCE)/,$(RTL_ORDER))
SOURCE_KEY  := $(REPAIR_BUILD)/design.json
export RXDF_GRADE := 1g25
else
$(error VARIANT must be base, 1g25, 1g25lp, 1g25n or 1g25r)
endif
FLOW_SDC    ?= constraints/rxdf.sdc
OFFSETS_SDC := constraints/offsets.sdc

include tools/tools.mk
include tools/xcheck.mk

SYNTH_DIR   := $(FLOW_BUILD)/synth
GROUTE_DIR  := $(FLOW_BUILD)/groute
PLACED_DB   := $(ORFS_RESULTS)/3_place.odb
PLACED_DEF  := $(FLOW_BUILD)/rxdf_placed.def
IMAGE_NAME  := $(if $(filter base,$(VARIANT)),rxdf,rxdf_$(VARIANT))
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_LEFS   := $(LAYOUT_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

FLOORPLAN_INPUTS := flow/config.mk flow/scan_cells.tcl flow/floorplan.tcl flow/scan_swap.tcl \
                    flow/pins.tcl flow/port_order.tcl flow/macro_place.tcl flow/pdn.tcl \
                    $(if $(filter 1g25n 1g25r,$(VARIANT)),flow/spare_cells.tcl)
PLACE_INPUTS     := flow/scan_stitch.tcl flow/export.tcl
GROUTE_INPUTS    := flow/global_route.tcl flow/report_timing.tcl flow/route_prepare.tcl tools/estimate_rules.tcl
CTS_INPUTS       := flow/clock_tree.tcl flow/clock_prepare.tcl flow/clock_finish.tcl flow/scan_order.tcl $(OFFSETS_SDC) \
                    tools/trunk_routing.tcl tools/estimate_rules.tcl
ROUTE_INPUTS     := flow/route_prepare.tcl flow/clock_trim.tcl flow/route_fix.tcl tools/estimate_rules.tcl
FINAL_INPUTS     := flow/final_prepare.tcl

.PHONY: all synth floorplan place groute images cts route gds eco-source power-source irq-source repair-source grade-design check-lef check-lef-bad views check-views check-views-bad signoff \
        equivalence early check-floorplan check-floorplan-bad check-clocks check-clocks-bad check-holdfix check-vt \
        check-cells-bad check-scan check-scan-bad spare-cells spare-cells-bad census census-bad power-census power-census-bad layout-image ci-flow congestion-edges cfg-window clean FORCE
all: groute

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------
# A stage reruns when the hash of its inputs changes, whatever their dates.
# Each key holds the names and hashes of the stage's inputs and the key of
# the stage before.
# The new key is written under the shell's process number, since the two
# layouts of make signoff update the shared source keys side by side.
update_key = mkdir -p $(dir $(1)) && \
	{ for file in $(2); do echo "$$file"; sha256sum < "$$file"; done; } | sha256sum > $(1).new.$$$$ && \
	{ cmp -s $(1).new.$$$$ $(1) && rm -f $(1).new.$$$$ || mv $(1).new.$$$$ $(1); }

$(FLOW_BUILD)/synth.key: $(SOURCE_KEY) FORCE
	@$(call update_key,$@,$(RTL_FILES) $(FLOW_SDC) $(OFFSETS_SDC) tools/synth.tcl tools/tools.mk)

$(FLOW_BUILD)/floorplan.key: $(FLOW_BUILD)/synth.key FORCE
	@$(call update_key,$@,$< $(FLOORPLAN_INPUTS))

$(FLOW_BUILD)/place.key: $(FLOW_BUILD)/floorplan.key FORCE
	@$(call update_key,$@,$< $(PLACE_INPUTS))

$(FLOW_BUILD)/groute.key: $(FLOW_BUILD)/place.key FORCE
	@$(call update_key,$@,$< $(GROUTE_INPUTS))

$(FLOW_BUILD)/cts.key: $(FLOW_BUILD)/place.key FORCE
	@$(call update_key,$@,$< $(CTS_INPUTS))

$(FLOW_BUILD)/route.key: $(FLOW_BUILD)/cts.key FORCE
	@$(call update_key,$@,$< $(ROUTE_INPUTS))

$(FLOW_BUILD)/final.key: $(FLOW_BUILD)/route.key FORCE
	@$(call update_key,$@,$< $(FINAL_INPUTS))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(SYNTH_DIR)/rxdf.v

$(SYNTH_DIR)/rxdf.v: $(FLOW_BUILD)/synth.key
	@test -n "$(strip $(RTL_FILES))" || { echo "No RTL in rtl/"; exit 1; }
	@test -f $(FLOW_SDC) || { echo "No constraints: $(FLOW_SDC)"; exit 1; }
	rm -rf $(SYNTH_DIR)
	$(call run_synthesis,$(SYNTH_DIR),$(FLOW_SDC),$(RTL_FILES))
	cat $(FLOW_SDC) $(OFFSETS_SDC) > $(SYNTH_DIR)/rxdf.sdc
	cat $(SYNTH_DIR)/results.rpt

# ----------------------------------------------------------------------------
# Floorplan, macros, taps and power grid
# ----------------------------------------------------------------------------
floorplan: $(ORFS_RESULTS)/2_floorplan.odb

$(ORFS_RESULTS)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.key $(SYNTH_DIR)/rxdf.v
	rm -rf $(ORFS_WORK)
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_DIR)/rxdf.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SYNTH_DIR)/rxdf.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS_MAKE) floorplan

# ----------------------------------------------------------------------------
# Placement, scan chains
# ----------------------------------------------------------------------------
place: $(PLACED_DB)

$(PLACED_DB): $(FLOW_BUILD)/place.key $(ORFS_RESULTS)/2_floorplan.odb
	rm -f $(ORFS_RESULTS)/3_* $(PLACED_DEF)
	$(ORFS_MAKE) -o $(ORFS_RESULTS)/2_floorplan.odb -o $(ORFS_RESULTS)/2_floorplan.sdc place
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/export.tcl) RUN_LOG_NAME_STEM=3_export \
	  EXPORT_DB=$(PLACED_DB) EXPORT_DEF=$(PLACED_DEF)

# ----------------------------------------------------------------------------
# Global route, congestion and placed timing
# ----------------------------------------------------------------------------
groute: $(GROUTE_DIR)/timing_groute.rpt

$(GROUTE_DIR)/timing_groute.rpt: $(FLOW_BUILD)/groute.key $(PLACED_DB)
	rm -rf $(GROUTE_DIR) && mkdir -p $(GROUTE_DIR)
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/global_route.tcl) RUN_LOG_NAME_STEM=5_groute \
	  GROUTE_OUT=$(GROUTE_DIR)
	cat $(GROUTE_DIR)/timing_placed.rpt | head -8

images: $(GROUTE_DIR)/timing_groute.rpt
	mkdir -p doc/images $(FLOW_BUILD)/images
	$(call run_picture_script,flow/layout_image.tcl,IMAGE_LEF="$(CELL_LEFS)" \
	  IMAGE_DEF=$(PLACED_DEF) IMAGE_MARKERS=$(GROUTE_DIR)/congestion.rpt IMAGE_DIR=$(FLOW_BUILD)/images) \
	  2>&1 | grep -v XDG_RUNTIME_DIR
	for kind in placement congestion; do \
	  convert $(FLOW_BUILD)/images/rxdf_$$kind.png -resize 1000x -colors 64 doc/images/$(IMAGE_NAME)_$$kind.png; done

# ----------------------------------------------------------------------------
# Clock tree, timing repair on the tree
# ----------------------------------------------------------------------------
CTS_DB    := $(ORFS_RESULTS)/4_cts.odb
ROUTED_DB := $(ORFS_RESULTS)/5_route.odb
FINAL_DEF := $(ORFS_RESULTS)/6_final.def
FINAL_GDS := $(ORFS_RESULTS)/6_final.gds

cts: $(CTS_DB)

$(CTS_DB): $(FLOW_BUILD)/cts.key $(PLACED_DB)
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS_MAKE) -o $(PLACED_DB) -o $(ORFS_RESULTS)/3_place.sdc do-cts

# ----------------------------------------------------------------------------
# Global and detailed route, antennas, filler cells
# ----------------------------------------------------------------------------
route: $(ROUTED_DB)

$(ROUTED_DB): $(FLOW_BUILD)/route.key $(CTS_DB)
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS_MAKE) -o $(CTS_DB) -o $(ORFS_RESULTS)/4_cts.sdc do-route
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/route_fix.tcl) RUN_LOG_NAME_STEM=5_4_route_fix
	grep -E "^Route fix: (0 violations|.*no violation left)" $(ORFS_LOGS)/5_4_route_fix.log

# Overflowed gcell edges of the final global route, by zone, layer and net
# A final global route with no overflow leaves no report, or one that holds
# the markers of an earlier route, so the route's log decides first.
congestion-edges: $(ROUTED_DB)
	@if $(call global_route_clean,$(ORFS_LOGS)/5_1_grt.log); then \
	  echo "Congestion edges: the final global route overflowed no edge" | tee $(FLOW_BUILD)/congestion_edges.txt; \
	else $(call run_layout_script,scripts/congestion_edges.tcl,LAYOUT_DESIGN=$(ORFS_RESULTS)/5_1_grt.odb \
	  EDGE_REPORT=$(ORFS_REPORTS)/congestion_post_recover_power.rpt EDGE_GUIDES=$(ORFS_RESULTS)/route.guide \
	  EDGE_CONFIG=flow/config.mk EDGE_OUT=$(FLOW_BUILD)/congestion_edges.txt); fi

# ----------------------------------------------------------------------------
# Final DEF, netlist and GDS
# ----------------------------------------------------------------------------
gds: $(FINAL_GDS)

$(FINAL_DEF): $(FLOW_BUILD)/final.key $(ROUTED_DB)
	rm -f $(ORFS_RESULTS)/6_*
	$(ORFS_MAKE) -o $(ROUTED_DB) -o $(ORFS_RESULTS)/5_route.sdc do-finish

$(FINAL_GDS): $(FINAL_DEF)
	$(ORFS_MAKE) -o $(FINAL_DEF) do-gds

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# Each release's patches are applied to a copy of the sources it builds on,
# and the copy's design.json names the copied files from the project's root.
# Release 1.1's patch of eco/ comes first.
ECO_PATCHES := eco/col_enable_reset.patch

$(ECO_BUILD)/source.key: FORCE
	@$(call update_key,$@,design.json $(RTL_SOURCES) $(wildcard rtl/macros/*) $(wildcard tb/*) $(ECO_PATCHES))

eco-source: $(ECO_BUILD)/design.json

$(ECO_BUILD)/design.json: $(ECO_BUILD)/source.key
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb design.json $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done
	sed -e 's#"\(rtl\|tb\)/#"$(ECO_SOURCE)/\1/#' $(ECO_SOURCE)/design.json > $@

# Release 2.1's sources are release 1.1's with the patches of power/ applied
# after those of eco/, in a copy of their own.
POWER_PATCHES := $(sort $(wildcard power/*.patch))

$(POWER_BUILD)/source.key: $(ECO_BUILD)/design.json FORCE
	@$(call update_key,$@,$(ECO_BUILD)/source.key $(POWER_PATCHES))

power-source: $(POWER_BUILD)/design.json

$(POWER_BUILD)/design.json: $(POWER_BUILD)/source.key
	rm -rf $(POWER_SOURCE) && mkdir -p $(POWER_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/design.json $(POWER_SOURCE)
	for patch in $(POWER_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch -d $(POWER_SOURCE) < $$patch || exit 1; done
	sed -e 's#"\(rtl\|tb\)/#"$(POWER_SOURCE)/\1/#' $(POWER_SOURCE)/design.json > $@

# Release 3.1's sources are release 2.1's with its own patch on top
IRQ_PATCH  := eco/irq_out_enable.patch
IRQ_BUILD  := $(abspath build/irq)
IRQ_SOURCE := build/irq/source

$(IRQ_BUILD)/source.key: $(POWER_BUILD)/design.json FORCE
	@$(call update_key,$@,$(ECO_BUILD)/source.key $(POWER_BUILD)/source.key $(IRQ_PATCH))

irq-source: $(IRQ_BUILD)/design.json

$(IRQ_BUILD)/design.json: $(IRQ_BUILD)/source.key
	rm -rf $(IRQ_SOURCE) && mkdir -p $(IRQ_SOURCE)
	cp -r $(POWER_SOURCE)/rtl $(POWER_SOURCE)/tb $(POWER_SOURCE)/design.json $(IRQ_SOURCE)
	patch -p1 --quiet --no-backup-if-mismatch -d $(IRQ_SOURCE) < $(IRQ_PATCH)
	sed -e 's#"\(rtl\|tb\)/#"$(IRQ_SOURCE)/\1/#' $(IRQ_SOURCE)/design.json > $@

# Release 3.2's sources are release 3.1's with the repair on top
REPAIR_PATCH := repair/otn_status_last_desc.patch

$(REPAIR_BUILD)/source.key: $(IRQ_BUILD)/design.json FORCE
	@$(call update_key,$@,$(IRQ_BUILD)/source.key $(REPAIR_PATCH))

repair-source: $(REPAIR_BUILD)/design.json

$(REPAIR_BUILD)/design.json: $(REPAIR_BUILD)/source.key
	rm -rf $(REPAIR_SOURCE) && mkdir -p $(REPAIR_SOURCE)
	cp -r $(IRQ_SOURCE)/rtl $(IRQ_SOURCE)/tb $(IRQ_SOURCE)/design.json $(REPAIR_SOURCE)
	patch -p1 --quiet --no-backup-if-mismatch -d $(REPAIR_SOURCE) < $(REPAIR_PATCH)
	sed -e 's#"\(rtl\|tb\)/#"$(REPAIR_SOURCE)/\1/#' $(REPAIR_SOURCE)/design.json > $@

# A grade's design file is that of the release it builds on, with the
# grade's clocks in its clocks and bench runs: release 1.1's for release 2.0,
# the clock gating sources' for releases 2.1 and 3.0, and the repaired
# sources' for release 3.2.
GRADE_DESIGN  := build/1g25/design.json
POWER_DESIGN  := build/1g25lp/design.json
NARROW_DESIGN := build/1g25n/design.json
REPAIR_DESIGN := build/1g25r/design.json

grade-design: $(GRADE_DESIGN) $(POWER_DESIGN) $(NARROW_DESIGN) $(REPAIR_DESIGN)

$(REPAIR_DESIGN): $(REPAIR_BUILD)/design.json scripts/grade_design.py
	mkdir -p $(dir $@)
	python3 scripts/grade_design.py $< $@

$(NARROW_DESIGN): $(POWER_BUILD)/design.json scripts/grade_design.py
	mkdir -p $(dir $@)
	python3 scripts/grade_design.py $< $@

$(GRADE_DESIGN): $(ECO_BUILD)/design.json scripts/grade_design.py
	mkdir -p $(dir $@)
	python3 scripts/grade_design.py $< $@

$(POWER_DESIGN): $(POWER_BUILD)/design.json scripts/grade_design.py
	mkdir -p $(dir $@)
	python3 scripts/grade_design.py $< $@

layout-image: $(FINAL_DEF)
	mkdir -p doc/images
	$(call run_picture_script,flow/routed_image.tcl,IMAGE_LEF="$(CELL_LEFS)" IMAGE_DEF=$(FINAL_DEF) \
	  IMAGE_FILE=$(abspath doc/images/$(IMAGE_NAME)_routed.png)) 2>&1 | grep -v XDG_RUNTIME_DIR
	convert doc/images/$(IMAGE_NAME)_routed.png -resize 1000x -colors 64 doc/images/$(IMAGE_NAME)_routed.png

# ----------------------------------------------------------------------------
# Layout of the views and checks
# ----------------------------------------------------------------------------
# The views and the checks below read the final layout of the variant.
LAYOUT         := $(VARIANT)
LAYOUT_RESULTS := $(ORFS_WORK)/results/asap7/rxdf/$(LAYOUT)
LAYOUT_DEF     := $(LAYOUT_RESULTS)/6_final.def
LAYOUT_DB      := $(LAYOUT_RESULTS)/6_final.odb

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each timing model is written in a session with its own corner alone, from
# constraints without the port drivers, so that no arc carries a driver's
# delay or the other corner's clock to output.
VIEWS_DIR    := $(FLOW_BUILD)/views/$(LAYOUT)
VIEW_FILES   := rxdf.lef rxdf.v rxdf_slow.lib rxdf_fast.lib rxdf_slow.spef rxdf_fast.spef \
                rxdf_slow_func.sdc rxdf_slow_shift.sdc rxdf_fast_func.sdc rxdf_fast_shift.sdc \
                rxdf_scan_chains.tsv rxdf_offsets.sdc
VIEW_RUN      = $(ORFS_MAKE) FLOW_VARIANT=$(LAYOUT) run RUN_SCRIPT=$(abspath flow/views.tcl) VIEWS_DIR=$(VIEWS_DIR) \
                VIEW_DB=$(LAYOUT_DB) VIEW_CHAIN_MAP=$(CHAIN_MAP) \
                VIEW_CONSTRAINTS=$(abspath constraints) VIEW_OFFSETS=$(abspath $(OFFSETS_SDC))

views: $(VIEWS_DIR)/rxdf.gds

# The GDS is copied last, so that it stands only beside a complete set.
$(VIEWS_DIR)/rxdf.gds: $(LAYOUT_RESULTS)/6_final.gds flow/views.tcl flow/scan_cells.tcl $(wildcard constraints/*.sdc)
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/constraints
	for sdc in rxdf func shift; do grep -v "set_driving_cell" constraints/$$sdc.sdc > $(VIEWS_DIR)/constraints/$$sdc.sdc; done
	$(VIEW_RUN) RUN_LOG_NAME_STEM=7_views_slow_func VIEW_CORNER=slow VIEW_MODE=func CORNERS=slow
	$(VIEW_RUN) RUN_LOG_NAME_STEM=7_views_slow_shift VIEW_CORNER=slow VIEW_MODE=shift CORNERS=slow
	$(VIEW_RUN) RUN_LOG_NAME_STEM=7_views_fast_func VIEW_CORNER=fast VIEW_MODE=func CORNERS=fast
	$(VIEW_RUN) RUN_LOG_NAME_STEM=7_views_fast_shift VIEW_CORNER=fast VIEW_MODE=shift CORNERS=fast
	cp $(OFFSETS_SDC) $(VIEWS_DIR)/rxdf_offsets.sdc
	cd $(VIEWS_DIR) && ls -l $(VIEW_FILES)
	cp $(LAYOUT_RESULTS)/6_final.gds $(VIEWS_DIR)/rxdf.gds
	ls -l $(VIEWS_DIR)/rxdf.gds

# The block's own timing at each corner is measured once from the final
# database, then the LEF and the model of that corner are timed in a small
# top against it. The bad case reads the FF model where the SS one belongs.
VIEWS_CHECK    := $(FLOW_BUILD)/views_check/$(LAYOUT)
VIEW_LIBS_slow  = $(SLOW_LIBS)
VIEW_LIBS_fast  = $(FAST_LIBS)
VIEW_DRIVERS_slow = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
VIEW_DRIVERS_fast = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

$(VIEWS_CHECK)/block_%.tsv: $(VIEWS_DIR)/rxdf.gds scripts/read_views.tcl constraints/func.sdc constraints/rxdf.sdc
	mkdir -p $(VIEWS_CHECK)
	$(call run_layout_script,scripts/read_views.tcl,VIEWS_SIDE=block VIEWS_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) \
	  VIEWS_WORK=$(VIEWS_CHECK) VIEWS_LIBS="$(VIEW_LIBS_$*)" VIEWS_DESIGN=$(LAYOUT_DB) \
	  VIEWS_SDC=constraints/func.sdc) > $(VIEWS_CHECK)/block_$*.log 2>&1 || { tail -20 $(VIEWS_CHECK)/block_$*.log; exit 1; }

# $(1) corner, $(2) Liberty model
define read_views_top
	( $(call run_layout_script,scripts/read_views.tcl,VIEWS_SIDE=top VIEWS_CORNER=$(1) VIEWS_MODEL=$(2) \
	    VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_CHECK) VIEWS_LIBS=$(VIEW_DRIVERS_$(1)) \
	    VIEWS_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef) > $(VIEWS_CHECK)/top_$(1)_$(notdir $(2)).log 2>&1; \
	  status=$$?; grep -E "^(FAIL|Error)" $(VIEWS_CHECK)/top_$(1)_$(notdir $(2)).log; \
	  sed -n '/^Read-back at/,$$p' $(VIEWS_CHECK)/top_$(1)_$(notdir $(2)).log; exit $$status )
endef

check-views: $(VIEWS_CHECK)/block_slow.tsv $(VIEWS_CHECK)/block_fast.tsv
	@status=0; \
	$(call read_views_top,slow,$(VIEWS_DIR)/rxdf_slow.lib) || status=1; \
	$(call read_views_top,fast,$(VIEWS_DIR)/rxdf_fast.lib) || status=1; \
	exit $$status

check-views-bad: $(VIEWS_CHECK)/block_slow.tsv
	@if $(call read_views_top,slow,$(VIEWS_DIR)/rxdf_fast.lib); then \
	  echo "the read-back passed the FF model at SS"; exit 1; \
	else echo "the read-back failed on the FF model at SS, as it must"; fi

# Release 3.2's LEF must keep release 3.0's outline and pins, and the
# grades' LEFs release 1.0's, which make views VARIANT=1g25n and make views
# write. The bad case moves one pin by one M4 pitch, or on release 3.0's new
# outline swaps two neighbouring stream pins.
ifeq ($(LAYOUT),1g25r)
REFERENCE_LEF := $(abspath build/1g25n)/views/1g25n/rxdf.lef
else
REFERENCE_LEF := $(abspath build/flow)/views/base/rxdf.lef
endif

# Release 3.0 has a new outline, so its pins keep only their names, layers,
# edges and order along each edge.
LEF_CHECK_ARGS := $(if $(filter 1g25n,$(LAYOUT)),--new-outline)

check-lef: $(VIEWS_DIR)/rxdf.gds scripts/lef_pins.py
	@test -f $(REFERENCE_LEF) || { echo "No reference LEF at $(REFERENCE_LEF)"; exit 1; }
	python3 scripts/lef_pins.py $(VIEWS_DIR)/rxdf.lef $(REFERENCE_LEF) $(LEF_CHECK_ARGS)

check-lef-bad: $(VIEWS_DIR)/rxdf.gds scripts/lef_pins.py
ifeq ($(LAYOUT),1g25n)
	@sed -e 's/s_axis_tdata\[0\]/SWAPPED/g; s/s_axis_tdata\[1\]/s_axis_tdata[0]/g; s/SWAPPED/s_axis_tdata[1]/g' \
	  $(VIEWS_DIR)/rxdf.lef > $(VIEWS_CHECK)/rxdf_moved_pin.lef
else
	@awk '/^  PIN / { pin = 1 } pin && /RECT/ && !moved { $$2 += 0.072; $$4 += 0.072; moved = 1 } { print }' \
	  $(VIEWS_DIR)/rxdf.lef > $(VIEWS_CHECK)/rxdf_moved_pin.lef
endif
	@if python3 scripts/lef_pins.py $(VIEWS_CHECK)/rxdf_moved_pin.lef $(VIEWS_DIR)/rxdf.lef $(LEF_CHECK_ARGS); then \
	  echo "lef_pins passed a LEF with a moved pin"; exit 1; \
	else echo "lef_pins failed on the altered LEF, as it must"; fi

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Release 3.2 is built and signed off here. Release 3.0's layout builds beside
# it, since release 3.2 keeps its outline and pins and sign-off compares them.
# The project's own checks then run on release 3.2's layout, the four-state
# reset check on its sources. Every check runs, and any failure fails the
# target. RECORD=--record renews the figures of runs/signoff.csv; without it
# sign-off holds the release to its rows, or records them if it has none.
OWN_CHECKS     := xcheck check-floorplan check-clocks check-holdfix check-vt check-scan census spare-cells
RECORD         ?=
SIGNOFF_CORES  ?= 14
SIGNOFF_CONFIG := rxdf_1g25r

.PHONY: layout-narrow layout-repair
# Each layout builds serially inside, since the flow's stages share files.
layout-narrow:
	$(MAKE) --no-print-directory -j1 VARIANT=1g25n gds

layout-repair:
	$(MAKE) --no-print-directory -j1 VARIANT=1g25r gds grade-design

signoff:
	$(MAKE) --no-print-directory VARIANT=base eco-source power-source irq-source repair-source
	$(MAKE) --no-print-directory -j2 layout-narrow layout-repair
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  echo "==== $$check (1g25r)"; \
	  if $(MAKE) --no-print-directory $$check VARIANT=1g25r XCHECK_SOURCE=$(REPAIR_SOURCE); then \
	    echo "==== $$check (1g25r): passed"; \
	  else echo "==== $$check (1g25r): failed"; status=1; fi; \
	done; \
	mkdir -p build/signoff; \
	record="$(RECORD)"; grep -q "^$(SIGNOFF_CONFIG)," runs/signoff.csv || record=--record; \
	start=$$(date +%s); \
	signoff run signoff/$(SIGNOFF_CONFIG).toml -j $(SIGNOFF_CORES) $$record --out build/signoff/1g25r \
	  > build/signoff/1g25r.log 2>&1 || status=1; \
	echo "==== signoff ($(SIGNOFF_CONFIG)), $$(( ($$(date +%s) - start) / 60 )) min"; \
	tail -n 45 build/signoff/1g25r.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
equivalence: $(PLACED_DB)
	$(call run_equivalence,$(PLACED_DB),$(SYNTH_DIR),$(RTL_FILES))

# Release 1.0's placed design: the spare flops of releases 3.0 and 3.2 get
# their clocks only in the clock step, so their placed designs fail the
# constrained check of an early run.
early:
	$(MAKE) --no-print-directory VARIANT=base place
	signoff run signoff/rxdf.toml --early build/flow/rxdf_placed.def --out build/signoff/early

check-floorplan: $(PLACED_DB)
	$(call run_layout_script,scripts/check_floorplan.tcl,CHECK_DESIGN=$(PLACED_DB) CHECK_CONFIG=flow/config.mk \
	  CHECK_VARIANT=$(VARIANT))

# The case holds a layout that breaks the targets; the check must fail on it.
check-floorplan-bad:
	@if $(call run_layout_script,scripts/check_floorplan.tcl,CHECK_DESIGN=tests/cases/floorplan_bad/rxdf_bad.def \
	  CHECK_CONFIG=tests/cases/floorplan_bad/config.mk CHECK_LEF="$(LAYOUT_LEFS)"); then \
	  echo "check_floorplan passed a layout that breaks the targets"; exit 1; \
	else echo "check_floorplan failed on the bad case, as it must"; fi
	@mkdir -p $(FLOW_BUILD); \
	if $(call run_layout_script,scripts/check_floorplan.tcl,CHECK_DESIGN=tests/cases/floorplan_bad/rxdf_bad.def \
	  CHECK_CONFIG=flow/config.mk CHECK_LEF="$(LAYOUT_LEFS)" CHECK_VARIANT=1g25n) > $(FLOW_BUILD)/floorplan_bad_narrow.log 2>&1; then \
	  echo "check_floorplan passed the bad case against release 3.0's targets"; exit 1; fi; \
	grep -E "^FAIL (outline|spare)" $(FLOW_BUILD)/floorplan_bad_narrow.log || \
	  { echo "check_floorplan failed the bad case, but not on release 3.0's outline and spares"; exit 1; }; \
	echo "check_floorplan failed the bad case against release 3.0's outline and spares, as it must"

ci-flow: $(PLACED_DB)
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/ci_checks.tcl) RUN_LOG_NAME_STEM=3_ci_checks \
	  CI_DB=$(PLACED_DB) CI_SDC=$(SYNTH_DIR)/rxdf.sdc

# ----------------------------------------------------------------------------
# Targets that sign-off does not measure
# ----------------------------------------------------------------------------
SLOW_LIBS := $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,\
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
             $(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
FAST_LIBS := $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,\
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_FF_nldm_2*.lib.gz))) \
             $(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib) \
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
CLOCK_CHECK = CLOCK_LIBS="$(SLOW_LIBS)" CLOCK_SDC=constraints/rxdf.sdc PLATFORM_DIR=$(PLATFORM_DIR)
CENSUS_CHECK = CENSUS_LIBS="$(FAST_LIBS)" CENSUS_CORNER=FF CENSUS_SDC=constraints/rxdf.sdc \
               PLATFORM_DIR=$(PLATFORM_DIR) EXTRACTION_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
CHAIN_MAP  := $(LAYOUT_RESULTS)/scan_chains.tsv
SCAN_DIR   := $(FLOW_BUILD)/scan_$(LAYOUT)

check-clocks: $(LAYOUT_DEF)
	$(call run_layout_script,scripts/clock_report.tcl,$(CLOCK_CHECK) CLOCK_DESIGN=$(LAYOUT_DB) \
	  CLOCK_OFFSETS=$(OFFSETS_SDC) CLOCK_TABLE=$(FLOW_BUILD)/clock_table_$(LAYOUT).txt)

# The case plans an offset that the tree does not give; the check must fail on it.
check-clocks-bad: $(LAYOUT_DEF)
	@if $(call run_layout_script,scripts/clock_report.tcl,$(CLOCK_CHECK) CLOCK_DESIGN=$(LAYOUT_DB) \
	  CLOCK_OFFSETS=tests/cases/clocks_bad/offsets.sdc CLOCK_TABLE=$(FLOW_BUILD)/clock_table_bad.txt); then \
	  echo "clock_report passed an offset that misses its plan"; exit 1; \
	else echo "clock_report failed on the bad case, as it must"; fi

# Worst paths between clk_cfg and clk_dsp, and the phase window they leave,
# timed with the views' parasitics and one corner's Liberty at a time
# $(1) corner, $(2) Liberty files
define cfg_window
	$(call run_layout_script,scripts/cfg_window.tcl,CFG_CORNER=$(1) CFG_LIBS="$(2)" \
	  CFG_DESIGN=$(LAYOUT_DB) CFG_SPEF=$(VIEWS_DIR)/rxdf_$(1).spef CFG_SDC=constraints/func.sdc \
	  CFG_TABLE=$(FLOW_BUILD)/cfg_window_$(1).txt) > $(FLOW_BUILD)/cfg_window_$(1).log 2>&1
endef

cfg-window: $(VIEWS_DIR)/rxdf.gds scripts/cfg_window.tcl
	@status=0; \
	$(call cfg_window,slow,$(SLOW_LIBS)) || status=1; \
	$(call cfg_window,fast,$(FAST_LIBS)) || status=1; \
	for corner in slow fast; do sed -n '/^clk_cfg against/,$$p' $(FLOW_BUILD)/cfg_window_$$corner.log; \
	  grep -E "^(Error|\[ERROR)" $(FLOW_BUILD)/cfg_window_$$corner.log; done; \
	exit $$status

check-holdfix: $(LAYOUT_DEF)
	$(call run_layout_script,scripts/holdfix_area.tcl,LAYOUT_DESIGN=$(LAYOUT_DB))

# Cells by origin, and hold buffers by the endpoint class they serve at FF
census: $(LAYOUT_DEF)
	$(call run_layout_script,scripts/layout_census.tcl,$(CENSUS_CHECK) LAYOUT_DESIGN=$(LAYOUT_DB) \
	  CENSUS_NETLIST=$(SYNTH_DIR)/rxdf.v CENSUS_TABLE=$(FLOW_BUILD)/census_$(LAYOUT).txt)

# One case has a hold buffer that feeds nothing and a cell of no known
# origin, the other no hold buffer. The census must fail on both.
census-bad:
	@for case in rxdf_census rxdf_no_hold; do \
	  $(call run_layout_script,scripts/layout_census.tcl,$(CENSUS_CHECK) \
	    LAYOUT_DESIGN=tests/cases/census_bad/$$case.def LAYOUT_LEF="$(CELL_LEFS)") | grep -E "^(PASS|FAIL) census"; \
	  if [ $${PIPESTATUS[0]} -eq 0 ]; then echo "layout_census passed $$case"; exit 1; fi; \
	  echo "layout_census failed on $$case, as it must"; done

# Power by group, VT and enable, from a sign-off run's layout, parasitics,
# activity and instance table, at TT against sign-off's figure and at SS and
# FF from the same activity, and each gated register file clock against its
# enable. The bad cases cut the activity short, spoil a line of the table and
# run one register file clock ungated; the last needs a run of release 2.1.
POWER_RUN    ?= build/signoff/1g25r
POWER_LEFS   := $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
power_libs    = $(foreach vt,RVT LVT SLVT,$(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz) \
                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
                $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
# $(1) corner, $(2) activity, $(3) instance table, $(4) output table
power_census  = $(call run_layout_script,scripts/power_census.tcl,RXDF_GRADE=1g25 POWER_CORNER=$(1) \
                POWER_LIBS="$(call power_libs,$(1))" POWER_DESIGN=$(POWER_RUN)/layout/final.def POWER_LEF="$(POWER_LEFS)" \
                POWER_SDC=constraints/func.sdc POWER_ACTIVITY=$(2) POWER_INSTANCES=$(3) \
                POWER_SPEF=$(POWER_RUN)/parasitics/$(1).spef POWER_TABLE=$(4))

power-census:
	@status=0; for corner in TT SS FF; do \
	  $(call power_census,$${corner},$(POWER_RUN)/activity/activity.tcl,$(POWER_RUN)/power/instances.tsv,$(POWER_RUN)/census_$${corner}.txt) \
	    > $(POWER_RUN)/census_$$corner.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL) power census" $(POWER_RUN)/census_$$corner.log; done; exit $$status

power-census-bad:
	@for case in activity instances gate; do \
	  activity=$(POWER_RUN)/activity/activity.tcl; table=$(POWER_RUN)/power/instances.tsv; \
	  if [ $$case = activity ]; then activity=tests/cases/power_bad/activity_short.tcl; \
	  elif [ $$case = instances ]; then table=tests/cases/power_bad/instances_bad.tsv; \
	  else activity="$$activity tests/cases/power_bad/activity_gate_open.tcl"; fi; \
	  if $(call power_census,TT,"$$activity",$$table,$(POWER_RUN)/census_bad.txt) > $(POWER_RUN)/census_bad.log 2>&1; then \
	    echo "power_census passed a bad $$case file"; exit 1; fi; \
	  grep -E "^FAIL power census" $(POWER_RUN)/census_bad.log; \
	  echo "power_census failed on the bad $$case file, as it must"; done

check-vt: $(LAYOUT_DEF)
	$(call run_layout_script,scripts/vt_share.tcl,LAYOUT_DESIGN=$(LAYOUT_DB))

# One small layout of mostly SLVT cells and hold buffers fails both checks.
check-cells-bad:
	@for script in holdfix_area vt_share; do \
	  if $(call run_layout_script,scripts/$$script.tcl,LAYOUT_DESIGN=tests/cases/cells_bad/rxdf_cells.def \
	    LAYOUT_LEF="$(CELL_LEFS)"); then echo "$$script passed the bad case"; exit 1; \
	  else echo "$$script failed on the bad case, as it must"; fi; done

check-scan: $(LAYOUT_DEF)
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(PYTHON_EXE) scripts/scan_bench.py $(CHAIN_MAP) $(PLATFORM_DIR)/verilog/stdcell $(SCAN_DIR)
	$(call run_simulation,$(SCAN_DIR),rxdf_scan_tb,$(SCAN_DIR)/cells.v $(wildcard rtl/macros/*.sv) \
	  $(LAYOUT_RESULTS)/6_final.v $(SCAN_DIR)/rxdf_scan_tb.sv)

# The case's chain map has one chain a flop short; the check must fail on it.
check-scan-bad: $(LAYOUT_DEF)
	rm -rf $(SCAN_DIR)-bad && mkdir -p $(SCAN_DIR)-bad
	$(PYTHON_EXE) scripts/scan_bench.py tests/cases/scan_bad/scan_chains.tsv $(PLATFORM_DIR)/verilog/stdcell $(SCAN_DIR)-bad
	@if $(call run_simulation,$(SCAN_DIR)-bad,rxdf_scan_tb,$(SCAN_DIR)-bad/cells.v $(wildcard rtl/macros/*.sv) \
	  $(LAYOUT_RESULTS)/6_final.v $(SCAN_DIR)-bad/rxdf_scan_tb.sv); then \
	  echo "the scan shift passed a wrong chain map"; exit 1; \
	else echo "the scan shift failed on the bad case, as it must"; fi

# Spare cells of release 3.0 by type and place, and the nearest unused one
# of each type to SPARE_POINT (x and y in um). The bad case holds a spare
# whose input is left open.
SPARE_POINT ?= 120 36

spare-cells: $(LAYOUT_DEF)
	python3 scripts/spare_cells.py $(LAYOUT_DEF) $(SPARE_POINT) --lef $(CELL_LEFS)

spare-cells-bad:
	@if python3 scripts/spare_cells.py tests/cases/spare_bad/rxdf_spares.def 10 10 --lef $(CELL_LEFS); then \
	  echo "spare_cells passed a spare with an open input"; exit 1; \
	else echo "spare_cells failed on the open input, as it must"; fi

# The checks of every landing, in scripts/ci.sh
.PHONY: ci
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(SYNTH_DIR) $(ORFS_WORK) $(GROUTE_DIR) $(EQ_WORK) $(PLACED_DEF) $(FLOW_BUILD)/*.key \
	  $(VIEWS_DIR) $(VIEWS_CHECK) $(SCAN_DIR) $(SCAN_DIR)-bad

# Reset runs with a synchronizer that adds a random cycle per bit
.PHONY: test-sync
test-sync:
	tclsh tests/sync/run_sync.tcl 4
