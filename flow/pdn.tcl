# Power grid: M1 and M2 rails, M5 to M7 straps, a mesh on M8 and M9, and a grid over each macro

source flow/platform.tcl
read_db [checkpoint 2_2_floorplan]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 and M9 carry nothing else, so they take as much metal as the deck allows: straps of 1.5 um (the widest is
# 2 um), 1.0 um apart (the least beside an edge of 1 um or more), one of each rail every 5 um. A mesh of 1.6 um
# straps every 20 um dropped 35 mV on average at 158 mW, most of it in the lateral flow from the west bumps to the
# east macros.
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays here break the deck's cut spacing, so the cut pitch is set
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: M5 straps across the M4 rails of each macro, joined to the M6 straps above
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [memory_shapes] -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Bump grid assumed for the drop analysis: each rail on a 40 um grid, the two rails offset by half a pitch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set report [open $reports/2_3_pdn_sources.toml w]
foreach {net offset} {VDD 0.0 VSS 20.0} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    set straps [lsort -real -unique $straps]
    set first [lindex $straps 0]
    set points {}
    foreach x $straps {
        set step [expr {($x - $first - $offset) / 40.0}]
        if {abs($step - round($step)) > 0.01} continue
        for {set y [expr {[$core yMin] / double($dbu) + 10.0 + $offset}]} {$y < [$core yMax] / double($dbu) - 5.0} {set y [expr {$y + 40.0}]} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
    }
    puts $report "sources.$net = \[[join $points {, }]\]"
}
close $report

write_db [checkpoint 2_3_pdn]
