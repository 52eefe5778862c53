# CORE GRID
# Rails on M1 and M2, straps on M5 and M6; the M6 straps are the pins that the tile's grid lands on.
# The rails are one track wide, so the drop is mostly along them and through the single-cut stacks up
# to M5. M5 straps every 1.35 um keep a large clock buffer at a row's end, fed from one side only, within
# the slice's 0.5% share of the drop.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs' supply pins run on M4; the M5 straps over them take them up.
sram_grid 1.35
pdngen
