# tsu power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw rails and straps in the north band and the channels
# The top is fed over its M9 straps, which are its supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps are 0.216 um wide, not the platform's 0.12 um, because the
# clusters of clock buffers in the band draw up to 16 um along them to the
# next stack to M8.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Draw the M7, M8 and M9 mesh over the whole die
# The band's M5 straps reach M8 by stacks whose M6 pads must not meet an M6
# strap, and pdngen leaves out a stack where one lies inside the M8 strap.
# At three M6 pitches (16.2 um) and an offset of 4.4 um, both nets' M8 straps
# lie between the M6 straps, so every M5 strap in the band joins the mesh.
# The 3.2 um strip south of the partitions has no M8 strap over it, so its
# M6 straps are joined to the M8 straps over the partitions by M7 straps,
# one of each net under each M9 strap of that net.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch 16.0 -offset 4.528
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 16.2 -offset 4.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 16.0 -offset 4.0

# Connect the layers
# M6 and M8 run the same way, so the band's straps reach the mesh from M5,
# and from M6 through the M7 straps.
# The deck wants wider cut spacing above M5 than pdngen's default arrays.
# A stack takes its landing pads from the crossing, which is 1.6 um tall under
# an M8 strap, and M6 may be at most 640 nm tall, so each stack keeps three
# rows of cuts.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 3
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the partitions' M6 pins from the M9 straps
# Each crossing gets a via stack with landing pads on M7 and M8. Three columns
# of cuts keep the M7 pads within its 640 nm width under the 1.6 um M9 straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells tsu_port -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns 3

# Reach the delay buffer macros' M4 pins through M5 straps over them
# Each macro draws 3 mW through its M4 pins into the M5 straps, which carry it
# up to 16 um to the next M8 strap. Straps of 0.312 um at a 1.08 um pitch
# give five times the copper of 0.12 um straps at 2.16 um.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2 2 2 2}
add_pdn_stripe -grid memories -layer M5 -width 0.312 -spacing 0.216 -pitch 1.08 -offset 0.54
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Join the macros' straps to the mesh above them
# The core grid's M5 and M6 stop at the macros' halo, so the M5 straps over
# a macro reach no M6 strap and need stacks of their own to the M8 mesh.
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 3
