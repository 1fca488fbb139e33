# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# band and top straps
# M8 and M9 carry only supply and form the block's pins, where the SM grid
# lands. M7 joins them to the band's M5 and M6 and to the tiles' M6 pins.
# Each bump feeds its 50 um square through M8 and M9 alone, so both are as
# wide as the deck allows (2 um) and as dense as the 1 um wide-metal spacing
# lets them be. The rails meet an M5 strap of their net every 2.7 um, since
# the rails themselves and their M2 to M5 stacks held most of the drop under
# the register rows.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles
# The tiles' supply pins are their M6 straps. The top's M7 straps cross them
# and drop onto each one; V6 cuts closer than the stock pitch break the
# deck's spacing rule.
define_pdn_grid -name tile -macro -cells sfu_tile -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# table SRAMs
# Their supply pins run across them on M4 and meet the band's M5 straps.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
