# Power grid: M1/M2 rails, M5/M6 straps, M5 straps over the SRAMs, supply pins on M6
source [file join [file dirname [info script]] common.tcl]
load_stage pins

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pitch for 3% static drop (21 mV of 0.7 V at TT)
# Load: 8 tag SRAMs at 3 mW and 8 back-pointer SRAMs at 1 mW, and about 30 mW of logic over the
# 23,700 um2 of core outside the SRAMs. That gives current densities of 1.8 uA/um2 under logic,
# 3.1 uA/um2 over a tag SRAM and 4.1 uA/um2 over a back-pointer SRAM.
# Every M6 strap is a block pin, fed from above along its length, so the drop is that of an
# M5 strap between two M6 straps (j * p5 * p6^2 * r5 / 8) plus that of a rail between two M5
# straps (j * 0.54 um * p5^2 * r_rail / 8). With r5 = 3.9 ohm/um (0.12 um on M5), r_rail =
# 28 ohm/um (M1 and M2 in parallel), M5 at 5.4 um (2.7 um over the SRAMs) and M6 at 10.8 um:
# 0.6 mV on M5 and 0.1 mV on the rails, 0.1% of the supply. Three times that for local hot
# spots still leaves the via stacks and the parent grid most of the 3%. M6 could go to 40 um
# before M5 alone used half the budget; 10.8 um keeps 95% of M6 for signals.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their supply pins run across them on M4, so M5 straps cross every pin and reach M6
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Every supply pin reaches the grid
check_supplies

save_stage pdn
