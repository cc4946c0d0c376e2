# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Signals route on M2 to M7, so M8 and M9 carry only the grid, and the block's supply pins lie on M9
# under the chip's bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and lower straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 takes a strap pair every 5.4 um. Its widest wire is 0.544 um, so only density lowers its share of
# the drop, and signals use less than 3% of the layer.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 2.0

# Top mesh
# Both layers are 0.4 ohm a square, as thin as M7, so they are as dense as the spacing rules allow,
# with 2 um straps (M8's widest) and 1 um between the rails, a third of each layer for each rail. The
# pitch of 6.25 um divides the 50 um bump pitch, and the offset puts a VDD strap 1.625 um below and a
# VSS strap 1.625 um above every bump row (y = 25, 75 and 125 um), so each feed point lands on a V8
# array of its own rail instead of a bare stretch of M9. The offset must follow the bump rows.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.25 -offset 5.715
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.25 -offset 0

# Vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays stand 34 nm apart, under the deck's spacing, and those of V8 break the GDS
# check, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# The SRAMs' supply pins are M4 bars across the whole macro. Finer M5 straps pick them up and meet
# the core grid's M6. The halo keeps the core grid 1 um off each macro, so that the core's M5 straps
# still reach the first row above a macro (rows start 2 um above it) and give its rails their stacks.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} -voltage_domains CORE \
    -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
