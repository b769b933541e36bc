#!/usr/bin/env tclsh
# Bad routed lane and top

# Each case misses the layout targets in known ways, and each also holds fill,
# decap and taps that would hide the SLVT and utilization misses if they were
# counted as cells. The cases are written to the directory given as the only
# argument, or to the current one.

set out [expr {$argc ? [lindex $argv 0] : "."}]

# Add a row of sites from the core's west edge, and cells placed on it in turn
proc row {name y sites cells} {
    global rows components
    lappend rows "ROW $name asap7sc7p5t 1080 $y [expr {($y / 270) % 2 ? "FS" : "N"}] DO $sites BY 1 STEP 54 0 ;"
    set x 1080
    foreach {inst master width} $cells {
        lappend components "    - $inst $master + PLACED ( $x $y ) [expr {($y / 270) % 2 ? "FS" : "N"}] ;"
        incr x $width
    }
}

# Write a DEF, leaving out empty sections
proc write_def {path design die rows tracks blockages components pins specialnets nets} {
    set file [open $path w]
    puts $file "# Written by bad_layout.tcl"
    puts $file "VERSION 5.8 ;"
    puts $file "DIVIDERCHAR \"/\" ;"
    puts $file "BUSBITCHARS \"\[\]\" ;"
    puts $file "DESIGN $design ;"
    puts $file "UNITS DISTANCE MICRONS 1000 ;"
    puts $file "DIEAREA ( 0 0 ) ( [lindex $die 0] [lindex $die 1] ) ;"
    foreach line [concat $rows $tracks] {
        puts $file $line
    }
    foreach {section lines} [list BLOCKAGES $blockages COMPONENTS $components PINS $pins SPECIALNETS $specialnets NETS $nets] {
        if {[llength $lines] == 0} {
            continue
        }
        set count [llength [lsearch -all -regexp $lines {^\s+- }]]
        puts $file "$section $count ;"
        foreach line $lines {
            puts $file $line
        }
        puts $file "END $section"
    }
    puts $file "END DESIGN"
    close $file
    puts "Wrote $path"
}

# Lane: wider than tall, 50% SLVT, an M7 signal wire, an M8 strap, an open net
# Its 24 DECAPx10 cells bring the area to 58% of the core if counted.
set rows {}
set components {}
for {set index 0} {$index < 8} {incr index} {
    set cells [list tap$index TAPCELL_ASAP7_75t_L 108]
    foreach column {0 1 2} {
        lappend cells decap_${index}_$column DECAPx10_ASAP7_75t_L 1188
    }
    if {$index == 0} {
        lappend cells inv0 INVx1_ASAP7_75t_SL 162 inv1 INVx1_ASAP7_75t_SL 162
    }
    if {$index == 1} {
        lappend cells inv2 INVx1_ASAP7_75t_L 162 inv3 INVx1_ASAP7_75t_L 162
    }
    row ROW_$index [expr {1080 + 270 * $index}] 120 $cells
}
set pins {
    "    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL"
    "      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 2000 0 ) N ;"
    "    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER"
    "      + LAYER M6 ( -100 -12 ) ( 100 12 ) + PLACED ( 4000 2000 ) N ;"
}
set specialnets {
    "    - VDD ( PIN VDD ) + USE POWER"
    "      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 7560 1080 )"
    "      NEW M8 1600 + SHAPE STRIPE ( 0 2000 ) ( 8640 2000 ) ;"
}
set nets {
    "    - rx_clk ( PIN rx_clk ) ;"
    "    - wired ( inv0 Y ) ( inv1 A )"
    "      + ROUTED M2 ( 4900 1215 ) ( 5200 * )"
    "      NEW M7 ( 5040 1080 ) ( * 3000 ) ;"
    "    - open ( inv2 Y ) ( inv3 A ) ;"
}
write_def $out/bad_lane_routed.def sgr_lane {8640 4320} $rows {} {} $components $pins $specialnets $nets

# Stand-in lane abstract for the top, of another size than the bad lane
set file [open $out/bad_top_lane.lef w]
puts $file "# Written by bad_layout.tcl"
puts $file "VERSION 5.8 ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file "MACRO sgr_lane"
puts $file "  CLASS BLOCK ;"
puts $file "  ORIGIN 0 0 ;"
puts $file "  SIZE 20 BY 30 ;"
puts $file "  SYMMETRY X Y ;"
puts $file "END sgr_lane"
puts $file "END LIBRARY"
close $file
puts "Wrote $out/bad_top_lane.lef"

# Top: lanes out of order, overlapping and off the south edge, wide channels,
# pins on wrong edges, 75% SLVT, a signal wire on M8, M7 straps over every
# other track, no M9 supply and an open net. Of the three M7 signal shapes, the
# wire at x 7.056 and the via at x 25.936 lie in reserved tracks. The via at
# x 25.552 is one track west of a stripe, where only its M6 part comes near
# the reserved track, so exactly two reserved tracks are used.
set die_width 134400
set die_height 140000
set rows {}
set components {
    "    - u_lane0 sgr_lane + FIXED ( 11880 1080 ) N ;"
    "    - u_lane1 sgr_lane + FIXED ( 64800 1080 ) N ;"
    "    - u_lane2 sgr_lane + FIXED ( 48600 1080 ) N ;"
    "    - u_lane3 sgr_lane + FIXED ( 99900 5400 ) N ;"
    "    - u_sram fakeram_256x128 + FIXED ( 64800 51080 ) N ;"
}
set cells {tap0 TAPCELL_ASAP7_75t_L 108}
foreach index {0 1 2} {
    lappend cells inv$index INVx1_ASAP7_75t_SL 162
}
lappend cells inv3 INVx1_ASAP7_75t_L 162
for {set index 0} {$index < 8} {incr index} {
    lappend cells decap$index DECAPx1_ASAP7_75t_L 216
}
row ROW_0 1080 2448 $cells
row ROW_1 138240 2448 {}
set tracks [list "TRACKS X 16 DO [expr {$die_width / 64}] STEP 64 LAYER M7 ;"]

# Reserve 6.4 um of M7 in every 19.2 um, as the flow does, and strap the rest
# Each strap keeps 48 nm (half a wire and one spacing) from the stripes, so
# that it covers every track between them and no reserved one.
set blockages {}
set straps {}
set left 0
for {set stripe 6400} {$stripe + 6400 <= $die_width} {incr stripe 19200} {
    lappend blockages "    - LAYER M7 RECT ( $stripe 0 ) ( [expr {$stripe + 6400}] $die_height ) ;"
    lappend straps [list $left [expr {$stripe - 48}]]
    set left [expr {$stripe + 6400 + 48}]
}
lappend straps [list $left $die_width]
set straps [lmap strap $straps {
    lassign $strap left right
    string cat "      NEW M7 [expr {$right - $left}] + SHAPE STRIPE ( [expr {($left + $right) / 2}] 0 ) ( * $die_height )"
}]
set pins {
    "    - ord_tvalid + NET ord_tvalid + DIRECTION INPUT + USE SIGNAL"
    "      + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 60000 ) N ;"
    "    - host_tvalid + NET host_tvalid + DIRECTION OUTPUT + USE SIGNAL"
    "      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 40000 0 ) N ;"
    "    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL"
    "      + LAYER M4 ( -100 -12 ) ( 0 12 ) + PLACED ( 134400 70000 ) N ;"
    "    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL"
    "      + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 80000 ) N ;"
    "    - rx_clk1 + NET rx_clk1 + DIRECTION INPUT + USE SIGNAL"
    "      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 105000 0 ) N ;"
    "    - spare_in + NET spare_in + DIRECTION INPUT + USE SIGNAL"
    "      + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 90000 ) N ;"
    "    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER"
    "      + LAYER M8 ( -100 -12 ) ( 100 12 ) + PLACED ( 60000 20000 ) N ;"
}
set specialnets [concat {
    "    - VDD ( PIN VDD ) + USE POWER"
    "      + ROUTED M8 1600 + SHAPE STRIPE ( 0 20000 ) ( 134400 20000 )"
} $straps]
lset specialnets end "[lindex $specialnets end] ;"
set nets {
    "    - ord_tvalid ( PIN ord_tvalid ) ;"
    "    - host_tvalid ( PIN host_tvalid ) ;"
    "    - core_clk ( PIN core_clk ) ;"
    "    - ring_clk ( PIN ring_clk ) ;"
    "    - rx_clk1 ( PIN rx_clk1 ) ;"
    "    - spare_in ( PIN spare_in ) ;"
    "    - reserved_track ( inv0 Y ) ( inv1 A )"
    "      + ROUTED M2 ( 1300 1215 ) ( 1700 * )"
    "      NEW M7 ( 7056 40000 ) ( * 60000 )"
    "      NEW M6 ( 25936 50000 ) VIA67"
    "      NEW M6 ( 25552 70000 ) VIA67 ;"
    "    - high ( inv1 Y ) ( inv2 A )"
    "      + ROUTED M8 ( 20000 100000 ) ( 40000 * ) ;"
    "    - open ( inv2 Y ) ( inv3 A ) ;"
}
write_def $out/bad_top_routed.def sgr_top [list $die_width $die_height] $rows $tracks $blockages $components $pins $specialnets $nets
