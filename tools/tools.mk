# ----------------------------------------------------------------------------
# tools.mk : commands of the synthesis, layout and equivalence tools
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
GATESYN  := gatesyn
LAYPNR   := /usr/local/bin/laypnr
EQCHECK  := eqcheck
POPPY    := poppy
OPENROAD := openroad
# Threads are pinned, so that a run repeats exactly. The layouts may build
# side by side: base takes 8 of the 15 cores and the two grades 6 each.
ifneq ($(filter 1g25 1g25lp 1g25n 1g25r,$(VARIANT)),)
THREADS  := 6
else
THREADS  := 8
endif

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(1) output folder, $(2) SDC, $(3) RTL files
define run_synthesis
	mkdir -p $(1)
	$(GATESYN) tools/synth.tcl $(abspath $(1)) $(abspath $(2)) $(abspath $(3)) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001|OUT-012|SDC-002" $(1)/synth.log || true
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The flow's own synthesis is skipped: its netlist is copied in and its two
# results are named to make as up to date.
ORFS_WORK    = $(FLOW_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/rxdf/$(VARIANT)
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/rxdf/$(VARIANT)
ORFS_LOGS    = $(ORFS_WORK)/logs/asap7/rxdf/$(VARIANT)
ORFS_MAKE    = cd $(ORFS_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=$(VARIANT) \
               FLOW_BUILD=$(FLOW_BUILD) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
               -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# Settings of the layout tool's own, handed to the flow by name: the skew
# bound of the clock trees and of the offset branches, and the hooks that hold
# the clock trunks to their layers and make the estimates follow extraction.
export CLOCK_SKEW_ARGS        := -max_skew 50
export CLOCK_BRANCH_SKEW_ARGS := -max_skew 10
export TRUNK_ROUTING_TCL      := $(abspath tools/trunk_routing.tcl)
export ESTIMATE_RULES_TCL     := $(abspath tools/estimate_rules.tcl)

# $(1) script, then NAME=VALUE settings for it
define run_layout_script
	env $(2) $(LAYPNR) -exit -no_init -threads $(THREADS) $(1)
endef

# The router writes a congestion report only when edges overflow, and says
# so in its log. $(1) log of the global route stage: true when the last
# incremental route named a report and the router reported no overflow.
define global_route_clean
	awk '/-end_incremental -congestion_report_file .*post_recover_power/ { last = NR } \
	  /GRT-9010/ { over = NR } END { exit !(last > 0 && over < last) }' $(1)
endef

# $(1) script, then NAME=VALUE settings for it
define run_picture_script
	env QT_QPA_PLATFORM=offscreen $(2) $(OPENROAD) -exit -no_init -no_splash $(1)
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The checker refuses links and inputs in its own folder, so it runs in the
# real folder, found when it runs, with its inputs one level below.
EQ_WORK = $(FLOW_BUILD)/eqcheck
# Placement repair may use SLVT cells, so both flavours are read
EQ_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
          $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
          $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
EQ_LIB_LIST = $(subst $(SPACE),$(COMMA)$(SPACE),$(foreach lib,$(EQ_LIBS),'$(lib)'))

# $(1) placed database, $(2) synthesis folder, $(3) RTL files
define run_equivalence
	rm -rf $(EQ_WORK) && mkdir -p $(EQ_WORK)/in
	$(call run_layout_script,tools/eq_netlist.tcl,EQ_DB=$(1) EQ_NETLIST=$(EQ_WORK)/in/net.v) > $(EQ_WORK)/netlist.log 2>&1 || { tail -20 $(EQ_WORK)/netlist.log; exit 1; }
	$(GATESYN) ref --top rxdf $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_WORK)/in/findings.txt -o $(EQ_WORK)/in/ref.v $(abspath $(3)) > $(EQ_WORK)/ref.log 2>&1 || { tail -20 $(EQ_WORK)/ref.log; exit 1; }
	cp -r $(2)/stages $(EQ_WORK)/in/stages
	sed -e "s|@LIBS@|$(EQ_LIB_LIST)|" tools/eqcheck.yaml > $(EQ_WORK)/job.yaml
	cd $$(realpath $(EQ_WORK)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 eqcheck.log; exit $$status
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(1) work folder, $(2) top module, $(3) source files
define run_simulation
	( $(POPPY) sim $(3) --top $(2) --threads $(THREADS) --cache $(1)/cache > $(1)/simulation.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|scan shift|rror" $(1)/simulation.log | head -40; exit $$status )
endef
