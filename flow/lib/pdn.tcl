# SUPPLIES
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 straps over every SRAM orientation that the floorplans use, joined to the SRAMs' M4 pins. The
# core grid runs up to the macro's edge, so that the rows' ends beside a column are fed from both sides.
proc sram_grid {pitch} {
    global sram_masters
    define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_masters \
        -orient {R0 MY MX R180} -halo {0 0 0 0}
    add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3
    add_pdn_connect -grid srams -layers {M4 M5}
    add_pdn_connect -grid srams -layers {M5 M6}
}
