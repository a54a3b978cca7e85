add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the kit's M5 and M6 straps, then M7, and M8 and M9 on the chip's pitch with the supply pins on M9
# the chip's bumps sit on a 50 um lattice per rail, VSS 25 um off VDD, so a 10 um
# pitch puts a strap of the right rail under every bump site
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 carries the line-buffer current north and south to the bump rows, and signals use
# about an eighth of it, so its straps stand at a quarter of the old 10.8 um pitch
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.7

# M8 and M9 hold no signals. Two 1.5 um straps per rail in every 10 um, 1 um apart
# (the wide-metal spacing), give 3 um of metal per rail where one strap of at most
# 2 um (MAXWIDTH) would give 2. The strap pattern must come from one stripe set with
# repeated nets, because pdngen drops a second set on a layer without a message.
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 10 -offset 3.97 -nets {VDD VDD VSS VSS}
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 10 -offset 3.97 -nets {VDD VDD VSS VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default via arrays above M6 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: M5 straps over each macro reach its M4 supply pins, denser than the core grid
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 MY} \
    -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.27
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
