# Power grid of the top: M8 and M9 mesh over everything, M5 straps over the macros

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and mesh
# M6 and M7 carry no straps, so the buses keep them. The rails reach the
# mesh through M5 straps in the margins and channels.
# Every stack from M5 up to M8 is limited to four cut rows. A full array
# under a 1.6 um strap left a 1.6 um pad on M6 that closed 25 east-west
# tracks at each stack, and the global router lost every M6
# track of the gcells under it. Four rows leave a 0.25 um pad (four tracks).
set stack_rows 4
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The first M5 strap sat 0.3 um from the west edge, and its via stacks down to
# the rails closed the M4 wires of the west pins: 262 of the 380 violations
# left after the top's detailed route lay there (run r20). Half a pitch in,
# the first strap is 2.7 um from the west edge and the last 4.4 um from the
# east edge.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
# The margins hold the densest flops of the top, so each gets a third strap
# pair, halfway between its two (5.4 um from the west edge, 7.1 um from the
# east edge).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 415.8 -offset 5.4 -number_of_straps 2
# The rows of a partition channel stop about 1.1 um short of either
# partition (x 315.31 to 321.14 in the third), and the 5.4 um pattern puts one
# pair over them, off centre. The third channel's second pair, at x 321.3,
# lies just beyond the rows and meets no rail. Its rails ran 5 um to the west
# pair, which made 16.5 mV on VSS in run r23. One more pair in each channel,
# on the side of the long runs, halves them.
foreach offset {108.3 215.8 319.4} {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 104.064 -offset $offset -number_of_straps 1
}
# Two SRAM channels (x 29.3 to 41.3 and 282.9 to 294.9) get a single pair
# from the pattern, where the other six get two, so their rails ran 4.9 um to
# either side. Two more pairs each, 2.7 um either side of it.
# A study of this grid with sign-off's instance powers of run r23 (PDNSim,
# the typical corner) estimated 11.3 mV on VDD and 11.9 mV on VSS (1.62% and
# 1.70%), against 16.4 and 16.5 mV for the grid without these pairs.
foreach offset {32.4 37.8 286.2 291.6} {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 104.064 -offset $offset -number_of_straps 1
}
# M8 runs at about a 10 um pitch to shorten the M5 runs from the rows to the
# stacks. At 20 um a row's current ran up to 13.5 um along a 0.12 um strap
# (3.9 ohm/um), which made about 60% of the static drop at the tops of the
# SRAM channels and the corners of the margins.
# The strips between the macros and the partitions are too short for a
# free pattern to bring both supplies over each of them, and their M5
# straps reach the mesh only there. Five pitches therefore span one macro
# and one strip, and each strip has a pair centred on it.
set micron [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set port_height [expr {[[[ord::get_db] findMaster nmb_port] getHeight] / $micron}]
set sram_height [expr {[[[ord::get_db] findMaster fakeram_256x64] getHeight] / $micron}]
set core_bottom [expr {[[[ord::get_db_block] getCoreArea] yMin] / $micron}]
set mesh_pitch [expr {round(($sram_height + $::env(SRAM_BAND_GAP)) / 5.0 * 1000) / 1000.0}]
set first_strap [expr {$port_height + $::env(SRAM_BAND_GAP) / 2.0 - 1.6}]
set mesh_offset [expr {round(fmod($first_strap - $core_bottom, $mesh_pitch) * 1000) / 1000.0}]
puts [format "grid: M8 pitch %.3f um, offset %.3f um" $mesh_pitch $mesh_offset]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The default cut arrays of the stacks from M5 to M8 put V6 cuts closer than
# their 45 nm spacing (3,090 faults in the sign-off DRC of run r20). V5, V6
# and V7 keep a pitch of 80 nm: cuts of 24 to 32 nm with 45 to 46 nm between.
set stack_cut_pitch 0.08
add_pdn_connect -grid core -layers {M5 M8} -max_rows $stack_rows -cut_pitch $stack_cut_pitch
# The default via array between M8 and M9 breaks the cut spacing rule.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# A partition brings its supply out as M5 straps, which meet the M8 mesh
# through stacked vias.
# The halo stops the strips' M5 straps short of the partitions' pins on
# their inner edges. At 0.45 um the straps began 16 nm below the VDD rail
# of each strip's row next to the partitions (y 75.06 and 127.98 um), too
# little for the via stack, so those two rails had 17 stacks (in the
# channels and margins) where every other strip rail has 88; run r27's
# sign-off read 16.6% of static drop on VDD at x 343 to 394 um along the
# south one. At 0.36 um every strip rail gets its 88 stacks (a probe of
# pdngen on r27's floorplan), and the straps stay 0.36 um clear of the
# partitions.
set strip_halo 0.45
set partition_halo 0.36
define_pdn_grid -name partition -macro -cells nmb_port -voltage_domains CORE -halo [list 0 $partition_halo 0 $partition_halo]
add_pdn_connect -grid partition -layers {M5 M8} -max_rows $stack_rows -cut_pitch $stack_cut_pitch

# SRAM macros
# The macro's supply is a set of M4 stripes under its obstruction. M5 straps
# over the macro, 1.5 um clear of either edge, take them up to the mesh. The
# halo keeps the channel grid off the signal pins, and stays inside the
# rows' own halo so that every row keeps its rails.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo [list 1.0 $strip_halo 1.0 $strip_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -max_rows $stack_rows -cut_pitch $stack_cut_pitch
