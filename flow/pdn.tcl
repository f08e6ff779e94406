# Power grid: rails, M5 to M7 straps, M8 and M9 mesh under the bumps

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The core area is the L itself, so no rail or strap is drawn in the notch.
# Each rail's bumps stand 50 um apart in a checkerboard, so most of the drop is spread across the upper
# layers. M8 and M9 use the widest straps that keep the 1 um spacing of wide metal, and every SRAM has
# M6 and M7 straps crossing it.
# M5 comes down to the rails every 2.7 um. At 5.4 um a cell beside a macro could sit 5 um of M1 and M2
# rail away from its via stack, and the clock buffers beside the regfiles lost 8 mV of their 17 mV there.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays here break the deck's cut spacing (V6 and V8), so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The SRAMs bring VDD and VSS as M4 bars across their width, so M5 straps are laid over each one
# and tied down to the bars and up to the core grid's M6.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram7_256x34 fakeram7_256x32 fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
