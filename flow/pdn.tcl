# ----------------------------------------------------------------------------
# pdn.tcl : supply grid with macro straps and M8 pins
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M8

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.576 -pitch 21.6 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 6.4  -offset 1.000

# Each layer joins the next, so that no via stack leaves a pad narrower than
# its cuts need (V7 enclosure) or taller than M6 allows (0.64 um). The V6 cuts
# keep the deck's spacing only at a pitch of 78 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# Two M5 straps of each supply cross every M4 supply pin of a macro, sized
# for about 9 mA a bank.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid macros -layer M5 -width 0.6 -spacing 0.6 -pitch 4.0 -offset 0.6

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
