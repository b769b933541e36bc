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
    puts $file "# Written by bad_layout.tcl for make layout-check-bad"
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

# Lane of the planned area and nearly the planned aspect, but 50.0 x 85.5 um
set rows {}
set components {}
row ROW_0 1080 885 {tap0 TAPCELL_ASAP7_75t_L 108}
write_def $out/bad_lane_outline.def sgr_lane {50000 85500} $rows {} {} $components {} {} {}

# Stand-in lane abstract for the top, of another size than the bad lane, with
# three rx pins on M5 at its south edge
set lane_pins {rx_data[0] 4.0 rx_data[1] 8.0 rx_rst_n 12.0}
set file [open $out/bad_top_lane.lef w]
puts $file "# Written by bad_layout.tcl for make layout-check-bad"
puts $file "VERSION 5.8 ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file "MACRO sgr_lane"
puts $file "  CLASS BLOCK ;"
puts $file "  ORIGIN 0 0 ;"
puts $file "  SIZE 20 BY 30 ;"
puts $file "  SYMMETRY X Y ;"
foreach {pin x} $lane_pins {
    puts $file "  PIN $pin"
    puts $file "    DIRECTION INPUT ;"
    puts $file "    USE SIGNAL ;"
    puts $file "    PORT"
    puts $file "      LAYER M5 ;"
    puts $file [format "        RECT %.3f 0 %.3f 0.084 ;" [expr {$x - 0.012}] [expr {$x + 0.012}]]
    puts $file "    END"
    puts $file "  END $pin"
}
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

# Top with the port band: four stand-in lanes at y 4.32 um, the first row
# boundary 2 um above a band of four rows, and buffers in the band under the
# lane pins. The faults named in the list are put in: a port without buffer
# (unbuffered), a buffer 5 um from its lane pin (far), an M5 strap across the
# band under lane 2 (strap) and an M2 rail segment under lane 1 without a via
# stack to M5 (rail).
proc band_top {path faults} {
    global rows components lane_pins
    set die_width 137160
    set die_height 39690
    set rows {}
    set components {}
    set pins {}
    set specialnets {}
    set nets {}
    foreach index {0 1 2 3} {
        row ROW_$index [expr {1080 + 270 * $index}] 2500 {}
    }
    row ROW_4 38340 2500 {}

    # Place the lanes and buffer their rx ports
    foreach lane {0 1 2 3} {
        set lane_x [expr {11880 + 30800 * $lane}]
        lappend components "    - u_lane$lane sgr_lane + FIXED ( $lane_x 4320 ) N ;"
        foreach {pin x} $lane_pins {
            regexp {^([a-z_]+)(.*)$} $pin -> bus bit
            set port $bus$lane$bit
            set pin_x [expr {$lane_x + round($x * 1000)}]
            lappend pins "    - $port + NET $port + DIRECTION INPUT + USE SIGNAL"
            lappend pins "      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( $pin_x 0 ) N ;"
            if {"unbuffered" in $faults && $port eq "rx_data0\[1\]"} {
                lappend nets "    - $port ( PIN $port ) ( u_lane$lane $pin ) ;"
                continue
            }
            set buffer buffer_[string map {\[ _ \] {}} $port]
            set buffer_x [expr {1080 + 54 * round(($pin_x - 135 - 1080) / 54.0)}]
            if {"far" in $faults && $port eq "rx_data1\[0\]"} {
                incr buffer_x 5022
            }
            lappend components "    - $buffer BUFx2_ASAP7_75t_L + PLACED ( $buffer_x 1080 ) N ;"
            lappend nets "    - $port ( PIN $port ) ( $buffer A ) ;"
            lappend nets "    - ${buffer}_out ( $buffer Y ) ( u_lane$lane $pin ) ;"
        }
    }

    # Buffer the other switching inputs beside their pins
    foreach {port layer pin_box pin_x pin_y buffer_x buffer_y orient} [list \
        core_rst_n M4 {( 0 -12 ) ( 100 12 )} 0 1485 1080 1350 FS \
        ring_rst_n M4 {( 0 -12 ) ( 100 12 )} 0 1755 1080 1620 N \
        rsd_tready M4 {( -100 -12 ) ( 0 12 )} $die_width 1485 [expr {$die_width - 1350}] 1350 FS \
        host_tready M5 {( -12 -100 ) ( 12 0 )} 60000 $die_height 59832 38340 N] {
        lappend pins "    - $port + NET $port + DIRECTION INPUT + USE SIGNAL"
        lappend pins "      + LAYER $layer $pin_box + PLACED ( $pin_x $pin_y ) N ;"
        lappend components "    - buffer_$port BUFx2_ASAP7_75t_L + PLACED ( $buffer_x $buffer_y ) $orient ;"
        lappend nets "    - $port ( PIN $port ) ( buffer_$port A ) ;"
    }

    # Draw the band's rails, the M5 straps in the channels and the via stacks
    # where they cross
    set channels {6480 37280 68080 98880 129680}
    foreach net {VDD VSS} offset {-96 96} first {1350 1080} {
        set lines [list "    - $net + USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}]"]
        set keyword "+ ROUTED"
        for {set y $first} {$y <= 2160} {incr y 540} {
            lappend lines "      $keyword M1 18 + SHAPE FOLLOWPIN ( 1080 $y ) ( 136080 $y )"
            set keyword NEW
            lappend lines "      NEW M1 0 ( 2000 $y ) VIA12"
            if {"rail" in $faults && $y == 2160} {
                foreach {left right} {1080 44000 45000 55000 56000 136080} {
                    lappend lines "      NEW M2 18 + SHAPE FOLLOWPIN ( $left $y ) ( $right $y )"
                }
            } else {
                lappend lines "      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 $y ) ( 136080 $y )"
            }
        }
        foreach channel $channels {
            set x [expr {$channel + $offset}]
            lappend lines "      NEW M5 120 + SHAPE STRIPE ( $x 1080 ) ( $x 38610 )"
            for {set y $first} {$y <= 2160} {incr y 540} {
                lappend lines "      NEW M2 0 ( $x $y ) VIA23" "      NEW M3 0 ( $x $y ) VIA34" "      NEW M4 0 ( $x $y ) VIA45"
            }
        }
        if {"strap" in $faults && $net eq "VDD"} {
            lappend lines "      NEW M5 120 + SHAPE STRIPE ( 80000 1080 ) ( 80000 4320 )"
        }
        lset lines end "[lindex $lines end] ;"
        lappend specialnets {*}$lines
    }
    write_def $path sgr_top [list $die_width $die_height] $rows {} {} $components $pins $specialnets $nets
}
band_top $out/bad_top_band.def {unbuffered strap rail}
band_top $out/bad_top_far.def {far}
