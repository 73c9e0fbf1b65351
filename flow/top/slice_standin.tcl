# Stand-in views of mre_slice from its planned outline and budgets: tclsh slice_standin.tcl FOLDER

set out [lindex $argv 0]
file mkdir $out

# Planned outline, snapped to the placement site (0.054 x 0.270 um)
set width [expr {ceil(97.0 / 0.054) * 0.054}]
set height [expr {ceil(256.0 / 0.270) * 0.270}]

# Ports of the slice: name, direction, width
set north_ports {
    scan_en input 1  scan_in input 2  scan_out output 2
    clk input 1  rst input 1  slice_id input 3
    ctl_valid input 1  ctl_write input 1  ctl_addr input 8  ctl_wdata input 32
    ctl_rvalid output 1  ctl_rdata output 32
    spn_valid input 1  spn_token input 1  spn_data input 96
    crd_return output 1  tok_done output 1
    lst_valid input 1  lst_lag input 8  lst_down input 1
}
set lanes 2
set copy_bits 52

# Budgets inside the slice, in ps
set inside_setup 400
set inside_output 400

proc bits {name size} {
    if {$size == 1} { return [list $name] }
    set names {}
    for {set bit 0} {$bit < $size} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# Pin lists by edge, with directions
set north {}
foreach {name direction size} $north_ports {
    foreach pin [bits $name $size] { lappend north $pin $direction }
}
set south {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set pins [list "cpy_valid\[$lane\]" output "cpy_ready\[$lane\]" input]
    for {set bit 0} {$bit < $copy_bits} {incr bit} {
        lappend pins "cpy_data\[[expr {$lane * $copy_bits + $bit}]\]" output
    }
    lappend south $pins
}

# Pins on M5 tracks (pitch 0.048 um), 0.4 um deep from the edge
set track 0.048
set depth 0.4
proc pin_box {x y_edge side} {
    global depth
    set x0 [format %.3f [expr {$x - 0.012}]]
    set x1 [format %.3f [expr {$x + 0.012}]]
    if {$side eq "north"} {
        return "$x0 [format %.3f [expr {$y_edge - $depth}]] $x1 [format %.3f $y_edge]"
    }
    return "$x0 0.000 $x1 [format %.3f $depth]"
}

# North pins spread over the middle 80% of the edge
set places {}
set count [expr {[llength $north] / 2}]
set step [expr {max(2, int(0.8 * $width / $count / $track))}]
set first [expr {round((0.5 * $width - 0.5 * ($count - 1) * $step * $track) / $track)}]
set index 0
foreach {pin direction} $north {
    lappend places $pin $direction [pin_box [expr {($first + $index * $step) * $track}] $height north]
    incr index
}

# Each lane's copy pins below the channel between its two memories (lane 0 west, lane 1 east)
set memory_width 16.72
set lane_channel 14.0
set centres [list [expr {$memory_width + 0.5 * $lane_channel}] [expr {$width - $memory_width - 0.5 * $lane_channel}]]
foreach pins $south centre $centres {
    set count [expr {[llength $pins] / 2}]
    set first [expr {round(($centre - 0.5 * ($count - 1) * 4 * $track) / $track)}]
    set index 0
    foreach {pin direction} $pins {
        lappend places $pin $direction [pin_box [expr {($first + $index * 4) * $track}] 0 south]
        incr index
    }
}

# Supply straps on M6 across the slice, VDD and VSS alternating every 5.4 um
set strap 0.576
set straps {}
set net VDD
for {set y 5.4} {$y + $strap < $height - 2.0} {set y [expr {$y + 5.4}]} {
    lappend straps $net [format "0.000 %.3f %.3f %.3f" $y $width [expr {$y + $strap}]]
    set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
}

# LEF
set lef [open [file join $out mre_slice.lef] w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO mre_slice\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN mre_slice 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]
foreach {pin direction box} $places {
    puts $lef "  PIN $pin\n    DIRECTION [string toupper $direction] ;\n    USE [expr {$pin eq "clk" ? "CLOCK" : "SIGNAL"}] ;"
    puts $lef "    PORT\n      LAYER M5 ;\n        RECT $box ;\n    END\n  END $pin"
}
foreach supply {VDD VSS} use {POWER GROUND} {
    puts $lef "  PIN $supply\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    foreach {net box} $straps { if {$net eq $supply} { puts $lef "        RECT $box ;" } }
    puts $lef "    END\n  END $supply"
}
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4} {
    puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width $height]
}
puts $lef [format "    LAYER M5 ;\n      RECT 0.000 %.3f %.3f %.3f ;" [expr {$depth + 0.2}] $width [expr {$height - $depth - 0.2}]]

# M6 is the slice's own, apart from the straps
puts $lef "    LAYER M6 ;"
set bottom 0.0
foreach {net box} $straps {
    lassign $box x0 y0 x1 y1
    puts $lef [format "      RECT 0.000 %.3f %.3f %.3f ;" $bottom $width [expr {$y0 - 0.1}]]
    set bottom [expr {$y1 + 0.1}]
}
puts $lef [format "      RECT 0.000 %.3f %.3f %.3f ;" $bottom $width $height]
puts $lef "  END\nEND mre_slice\n\nEND LIBRARY"
close $lef

# Liberty views, in the kit's units
proc constraint {kind value} {
    return "      timing () {\n        related_pin : \"clk\";\n        timing_type : $kind;\n        rise_constraint (scalar) { values (\"$value\"); }\n        fall_constraint (scalar) { values (\"$value\"); }\n      }"
}
proc launch {value} {
    return "      timing () {\n        related_pin : \"clk\";\n        timing_type : rising_edge;\n        cell_rise (scalar) { values (\"$value\"); }\n        cell_fall (scalar) { values (\"$value\"); }\n        rise_transition (scalar) { values (\"30\"); }\n        fall_transition (scalar) { values (\"30\"); }\n      }"
}
set ports [concat $north_ports [list cpy_valid output $lanes cpy_ready input $lanes cpy_data output [expr {$lanes * $copy_bits}]]]

# The budgets hold at the slow corner. The other corners take them scaled by the kit's typical cell speed-up.
foreach {corner volts degrees scale} {ss 0.63 100 1.0  tt 0.70 25 0.75  ff 0.77 0 0.55} {
    set conditions [format "PVT_%sV_%dC" [string map {. P} $volts] $degrees]
    set setup [expr {round($inside_setup * $scale)}]
    set output [expr {round($inside_output * $scale)}]
    set lib [open [file join $out mre_slice_$corner.lib] w]
    puts $lib "library (mre_slice_standin_$corner) {
  delay_model : table_lookup;
  time_unit : \"1ps\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  capacitive_load_unit (1,ff);
  leakage_power_unit : \"1pW\";
  pulling_resistance_unit : \"1kohm\";
  nom_process : 1;
  nom_temperature : $degrees;
  nom_voltage : $volts;
  voltage_map (VDD, $volts);
  voltage_map (VSS, 0);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  operating_conditions ($conditions) {
    process : 1;
    temperature : $degrees;
    voltage : $volts;
  }
  default_operating_conditions : $conditions;"
    foreach size {2 3 8 32 96 104} {
        puts $lib "  type (bits_$size) {\n    base_type : array;\n    data_type : bit;\n    bit_width : $size;\n    bit_from : [expr {$size - 1}];\n    bit_to : 0;\n    downto : true;\n  }"
    }
    puts $lib "  cell (mre_slice) {
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    area : [format %.2f [expr {$width * $height}]];
    pg_pin (VDD) { voltage_name : VDD; pg_type : primary_power; }
    pg_pin (VSS) { voltage_name : VSS; pg_type : primary_ground; }"
    foreach {name direction size} $ports {
        if {$name eq "clk"} {
            set body "      clock : true;\n      capacitance : 2.0;"
        } elseif {$direction eq "input"} {
            set body "      capacitance : 1.0;\n[constraint setup_rising $setup]\n[constraint hold_rising 0]"
        } else {
            set body "      max_capacitance : 40.0;\n[launch $output]"
        }
        if {$size == 1} {
            puts $lib "    pin (\"$name\") {\n      direction : $direction;\n$body\n    }"
        } else {
            puts $lib "    bus (\"$name\") {\n      bus_type : bits_$size;\n      direction : $direction;\n$body\n    }"
        }
    }
    puts $lib "  }\n}"
    close $lib
}
