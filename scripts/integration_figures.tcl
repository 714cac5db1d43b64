# Integration figures

# Runs in the layout tool. RUN names the sign-off run whose folder SIGNOFF_RUN holds
# (build/signoff/kura_fcrx_900ps_compact unless set), and LAYOUT_DB the database (the final layout
# unless set). Every figure is printed as the rows of the integration chapter's tables.
source flow/kit.tcl
source_settings floorplan
source_settings pdn
source_settings eco
set_thread_count 4

set run [expr {[info exists ::env(RUN)] ? $::env(RUN) : ""}]
set signoff_run [expr {[info exists ::env(SIGNOFF_RUN)] ? $::env(SIGNOFF_RUN) : "build/signoff/${::signoff_name}"}]
set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$::flow_build/final/${::design}.odb"}]
set abstract $::flow_build/views/${::design}.lef
set limits_file signoff/${::signoff_name}.limits.toml
set out $::flow_build/reports
file mkdir $out

# Print a line and end the script as failed.
proc fail {message} {
    puts "integration: $message"
    puts "integration: FAIL"
    exit 1
}

proc read_file {file} {
    if {![file readable $file]} {
        fail "missing input $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Return the first line of a text that matches a pattern, or fail.
proc find_line {text pattern file} {
    foreach line [split $text \n] {
        if {[regexp -- $pattern $line]} {
            return [string trim $line]
        }
    }
    fail "$file has no line that matches /$pattern/"
}

# Return an rst list-table as text.
proc table {title header rows} {
    set lines [list ".. list-table:: $title" "   :header-rows: 1" ""]
    foreach row [linsert $rows 0 $header] {
        set first 1
        foreach cell $row {
            lappend lines [expr {$first ? "   * - $cell" : "     - $cell"}]
            set first 0
        }
    }
    return "[join $lines \n]\n"
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Return a JSON object from a list of keys and JSON values.
proc json_object {pairs {indent ""}} {
    set items {}
    foreach {key value} $pairs {
        lappend items "$indent  [json_string $key]: $value"
    }
    return "\{\n[join $items ",\n"]\n$indent\}"
}

proc um {dbu} {
    format %.3f [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

if {$run eq ""} {
    fail "RUN does not name the sign-off run"
}
puts "integration: run $run, layout $database, sign-off folder $signoff_run"
set sections {}
set json {}

# read sign-off's figures
set report [read_file $signoff_run/report.json]
if {![regexp {"verdict":\s*"(\w+)"} $report -> verdict]} {
    fail "$signoff_run/report.json has no verdict"
}
if {![regexp {"figures":\s*\{([^\{\}]*)\}} $report -> figure_text]} {
    fail "$signoff_run/report.json has no figures"
}
set figures {}
foreach name {power_mw clock_power_mw sequential_power_mw combinational_power_mw macro_power_mw ir_drop_pct
              clock_arrival_core_clk_func_SS_ns clock_arrival_axil_clk_func_SS_ns
              clock_arrival_core_clk_func_FF_ns clock_arrival_axil_clk_func_FF_ns} {
    if {![regexp "\"$name\":\\s*(-?\[0-9.eE+-\]+)" $figure_text -> value]} {
        fail "$signoff_run/report.json has no figure $name"
    }
    dict set figures $name $value
}
puts "integration: sign-off verdict $verdict, power_mw [format %.2f [dict get $figures power_mw]]"

# read the limits: IR budget and the power added to each SRAM
set limits [read_file $limits_file]
if {![regexp {\[limits\][^\[]*\mir_drop_pct\s*=\s*([0-9.]+)} $limits -> ir_limit]} {
    fail "$limits_file has no ir_drop_pct under \[limits\]"
}
if {![regexp {\mmacro_mw\s*=\s*\{([^\}]*)\}} $limits -> macro_text]} {
    fail "$limits_file has no \[power\] macro_mw"
}
set macro_mw {}
foreach {- master mw} [regexp -all -inline {(\w+)\s*=\s*([0-9.]+)} $macro_text] {
    dict set macro_mw $master $mw
}
if {![dict size $macro_mw]} {
    fail "$limits_file: macro_mw names no SRAM"
}

# power groups, which add up to the total
set groups {
    SRAMs macro_power_mw
    "Clock tree" clock_power_mw
    Registers sequential_power_mw
    "Other logic" combinational_power_mw
}
set total [dict get $figures power_mw]
set sum 0.0
set rows {}
set power_json {}
foreach {group figure} $groups {
    set value [dict get $figures $figure]
    set sum [expr {$sum + $value}]
    lappend rows [list $group ``$figure`` [format %.2f $value] [format %.1f%% [expr {100.0 * $value / $total}]]]
    lappend power_json $figure [format %.4f $value]
}
if {abs($sum - $total) > 0.01} {
    fail "the power groups add up to [format %.2f $sum] mW, power_mw is [format %.2f $total] mW"
}
lappend rows [list Total ``power_mw`` [format %.2f $total] 100%]
lappend power_json power_mw [format %.4f $total]

# SRAM power that the power analysis took from the Liberty views
set power_script [read_file $signoff_run/power/power.tcl]
set libraries_line [find_line $power_script {^set ::so::libs } $signoff_run/power/power.tcl]
set sram_views {}
foreach library [regexp -all -inline {[^" ]+\.lib\M} $libraries_line] {
    if {![file readable $library]} continue
    set channel [open $library]
    set head [gets $channel]
    close $channel
    if {[regexp {^\s*library\s*\(\s*(\w+)\s*\)} $head -> name] && [dict exists $macro_mw $name]} {
        dict set sram_views $name [list [file tail $library] $head]
    }
}
foreach master [dict keys $macro_mw] {
    if {![dict exists $sram_views $master]} {
        fail "sign-off's power run read no Liberty view of $master ($signoff_run/power/power.tcl)"
    }
}
set power_log [read_file $signoff_run/power/power.log]
set finished [find_line $power_log {^SCRIPT FINISHED} $signoff_run/power/power.log]
set pins_line [find_line $power_log {^PINS [0-9]+} $signoff_run/power/power.log]

set sram_liberty {}
set instances [read_file $signoff_run/power/instances.tsv]
foreach line [split $instances \n] {
    set fields [split $line \t]
    if {[llength $fields] == 6 && [dict exists $macro_mw [lindex $fields 1]]} {
        dict set sram_liberty [lindex $fields 0] [list [lindex $fields 1] [expr {[lindex $fields 5] * 1e3}] $line]
    }
}
if {![dict size $sram_liberty]} {
    fail "$signoff_run/power/instances.tsv lists no SRAM"
}
set liberty_mw 0.0
set added_mw 0.0
dict for {instance entry} $sram_liberty {
    set liberty_mw [expr {$liberty_mw + [lindex $entry 1]}]
    set added_mw [expr {$added_mw + [dict get $macro_mw [lindex $entry 0]]}]
}
set macro_power [dict get $figures macro_power_mw]
if {abs($macro_power - $liberty_mw - $added_mw) > 0.01} {
    fail [format "macro_power_mw %.2f mW is not the Liberty power %.2f mW plus macro_mw %.2f mW" \
        $macro_power $liberty_mw $added_mw]
}
puts [format "integration: SRAM power %.2f mW = Liberty %.2f mW + %d x macro_mw (%.2f mW)" \
    $macro_power $liberty_mw [dict size $sram_liberty] $added_mw]

# IR analysis: its power, supply and drop per net, and the power it gave each SRAM
set ir_rows {}
set ir_json {}
set ir_quotes {}
set ir_worst 0.0
foreach net {VDD VSS} {
    set log_file $signoff_run/ir/$net.log
    set log [read_file $log_file]
    set power_line [find_line $log {^Total power\s*:} $log_file]
    set supply_line [find_line $log {^Supply voltage\s*:} $log_file]
    set drop_line [find_line $log {^Worstcase IR drop\s*:} $log_file]
    set percent_line [find_line $log {^Percentage drop\s*:} $log_file]
    if {![regexp {:\s*([0-9.eE+-]+)\s*W} $power_line -> ir_watts]
        || ![regexp {:\s*([0-9.eE+-]+)\s*V} $drop_line -> drop_volts]
        || ![regexp {:\s*([0-9.]+)\s*%} $percent_line -> percent]} {
        fail "$log_file: cannot read its power, drop or percentage"
    }
    if {$net eq "VDD" && ![regexp {:\s*([0-9.eE+-]+)\s*V} $supply_line -> supply]} {
        fail "$log_file: cannot read the supply voltage"
    }
    if {abs($ir_watts * 1e3 - $total) > 0.01 * $total} {
        fail "$log_file: the analysis ran at [expr {$ir_watts * 1e3}] mW, not power_mw $total mW"
    }
    lappend ir_quotes "$log_file: $power_line" "$log_file: $supply_line" "$log_file: $percent_line"

    # every SRAM in the analysis carries its Liberty power and its macro_mw
    set script_file $signoff_run/ir/$net.tcl
    set script [read_file $script_file]
    dict for {instance entry} $sram_liberty {
        set key "\"[string map {[ \\[ ] \\]} $instance]\" \""
        set at [string first $key $script]
        if {$at < 0 || [scan [string range $script [expr {$at + [string length $key]}] end] %g watts] != 1} {
            fail "$script_file gives no power for $instance"
        }
        set expected [expr {[lindex $entry 1] + [dict get $macro_mw [lindex $entry 0]]}]
        if {abs($watts * 1e3 - $expected) > 0.001} {
            fail [format "%s: %s draws %.3f mW, not its Liberty power plus macro_mw (%.3f mW)" \
                $script_file $instance [expr {$watts * 1e3}] $expected]
        }
        if {$net eq "VDD" && $instance eq [lindex [dict keys $sram_liberty] 0]} {
            regexp {^[^ ]+} [string range $script [expr {$at + [string length $key]}] end] number
            set sram_ir_line "$script_file: $key$number"
        }
    }
    set left [expr {$ir_limit - $percent}]
    set ir_worst [expr {max($ir_worst, $percent)}]
    lappend ir_rows [list $net [format %.2f [expr {$drop_volts * 1e3}]] [format %.2f%% $percent] \
        [format %g%% $ir_limit] [format "%.2f%% (%.1f mV)" $left [expr {$left / 100.0 * $supply * 1e3}]]]
    lappend ir_json $net [json_object [list drop_mv [format %.3f [expr {$drop_volts * 1e3}]] drop_pct $percent \
        left_to_chip_pct [format %.3f $left]] "    "]
}
set ir_figure [dict get $figures ir_drop_pct]
if {abs($ir_figure - $ir_worst) > 0.01} {
    fail "ir_drop_pct [format %.3f $ir_figure] is not the worst net's drop $ir_worst%"
}
set ir_left [expr {$ir_limit - $ir_figure}]
puts [format "integration: IR drop %.2f%% of %.2f V against %g%%, %.2f%% left to the chip's grid" \
    $ir_figure $supply $ir_limit $ir_left]

append sections [table "Power on the workload, run $run" {Group "Sign-off figure" "Power (mW)" Share} $rows] \n
append sections [format "SRAM power: %.2f mW of Liberty power (power/instances.tsv)\
    plus %d x %s mW of macro_mw = %.2f mW\n\n" \
    $liberty_mw [dict size $sram_liberty] [join [lsort -unique [dict values $macro_mw]] /] $macro_power]
append sections [table "Static IR drop, run $run, at [format %.2f $supply] V" \
    {Net "Drop (mV)" "Drop" Limit "Left to the chip's grid"} $ir_rows] \n
append sections [format "IR drop figure (ir_drop_pct): %.2f%%, of the %g%% budget\
    %.2f%% (%.0f%% of it) is left to the chip's grid\n\n" \
    $ir_figure $ir_limit $ir_left [expr {100.0 * $ir_left / $ir_limit}]]

set quotes {}
dict for {master view} $sram_views {
    lappend quotes "$signoff_run/power/power.tcl: reads [lindex $view 0], [lindex $view 1]"
}
lappend quotes "$signoff_run/power/power.log: $pins_line" "$signoff_run/power/power.log: $finished"
set first [lindex [dict keys $sram_liberty] 0]
lappend quotes "$signoff_run/power/instances.tsv: [string map {\t "  "} [lindex [dict get $sram_liberty $first] 2]]"
lappend quotes $sram_ir_line {*}$ir_quotes

dict set json power [json_object [list {*}$power_json sram_liberty_mw [format %.4f $liberty_mw] \
    sram_added_mw [format %.4f $added_mw] srams [dict size $sram_liberty]] "  "]
dict set json ir [json_object [list ir_drop_pct $ir_figure limit_pct $ir_limit supply_v $supply \
    left_to_chip_pct [format %.3f $ir_left] {*}$ir_json] "  "]

# the layout in func and shift mode at both corners
puts "integration: reading $database"
if {![file exists $database]} {
    fail "missing input $database"
}
read_db $database
set ::clock_tree_built 1
set corner_modes {func shift}
source flow/corners.tcl
source flow/rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics: sign-off's where they were extracted from this layout, else our own
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
set spef_files {}
foreach {corner name} $signoff_corners {
    set file $signoff_run/parasitics/$name.spef
    if {![file exists $file]} continue
    set nets 0
    set spef [open $file]
    while {[gets $spef line] >= 0} {
        if {[string match "*D_NET *" $line]} {
            incr nets
        }
    }
    close $spef
    puts "integration: $file holds $nets nets, the layout $routed_nets routed nets"
    if {$nets == $routed_nets} {
        dict set spef_files $corner $file
    }
}
if {[dict size $spef_files] == [llength $corner_scenes]} {
    foreach scene $timing_scenes {
        read_spef -corner $scene [dict get $spef_files [lindex [split $scene _] end]]
    }
    set parasitics "sign-off's [join [lmap file [dict values $spef_files] {file tail $file}] { and }]"
} else {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $out/integration.spef
    read_spef $out/integration.spef
    set parasitics "own extraction, since sign-off's parasitics are missing or belong to another layout"
}
puts "integration: parasitics: $parasitics"
dict set json parasitics [json_string $parasitics]

# Return the rising clock arrival at a pin in a scene, midway between early and late.
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "no rising clock arrival at [get_full_name $pin] in $scene"
    }
    expr {($early + $late) / 2.0}
}

# clock insertion at the registers of each clock
set_mode func
set insertion_rows {}
set insertion_json {}
set means {}
foreach clock {core_clk axil_clk} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        fail "no register is clocked by $clock"
    }
    foreach scene {func_ss func_ff} {
        set values [lmap pin $pins {clock_arrival $pin $scene}]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set corner [string toupper [lindex [split $scene _] end]]
        dict set means $clock $corner $mean
        set signoff_mean [expr {[dict get $figures clock_arrival_${clock}_func_${corner}_ns] * 1e3}]
        lappend insertion_rows [list "$clock registers" $corner [llength $values] [format %.1f $mean] \
            [format %.1f $low] [format %.1f $high] [format %.1f [expr {$high - $low}]] [format %.1f $signoff_mean]]
        lappend insertion_json "${clock}_$corner" [json_object [list registers [llength $values] \
            mean_ps [format %.2f $mean] least_ps [format %.2f $low] greatest_ps [format %.2f $high] \
            signoff_mean_ps [format %.2f $signoff_mean]] "    "]
        puts [format "integration: %s %s registers %d, insertion %.1f to %.1f ps, mean %.1f ps" \
            $clock $corner [llength $values] $low $high $mean]
    }
}
append sections [table "Clock insertion at the registers, run $run" \
    {"Clock, sinks" Corner Registers "Mean (ps)" "Least (ps)" "Greatest (ps)" "Spread (ps)" "Sign-off's mean (ps)"} \
    $insertion_rows] \n

# clock insertion at the SRAM clock pins
set sram_rows {}
set sram_json {}
set srams [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set srams [$inst getName] $inst
    }
}
foreach name [lsort [dict keys $srams]] {
    set inst [dict get $srams $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked]} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set row [list [$inst getName] [[$iterm getMTerm] getName]]
        set entry {}
        foreach scene {func_ss func_ff} {
            set corner [string toupper [lindex [split $scene _] end]]
            set arrival [clock_arrival $pin $scene]
            lappend row [format %.1f $arrival] [format %.1f [expr {[dict get $means core_clk $corner] - $arrival}]]
            lappend entry "${corner}_ps" [format %.2f $arrival]
        }
        lappend sram_rows $row
        lappend sram_json "[$inst getName]/[[$iterm getMTerm] getName]" [json_object $entry "    "]
    }
}
if {[llength $sram_rows] < [dict size $sram_liberty]} {
    fail "found [llength $sram_rows] SRAM clock pins for [dict size $sram_liberty] SRAMs"
}
puts "integration: [llength $sram_rows] SRAM clock pins"
append sections [table "Clock insertion at the SRAM clock pins (core_clk), run $run" \
    {SRAM Pin "SS (ps)" "Ahead of core_clk's mean, SS (ps)" "FF (ps)" "Ahead of core_clk's mean, FF (ps)"} \
    $sram_rows] \n
dict set json clock_insertion [json_object $insertion_json "  "]
dict set json sram_clock_pins [json_object $sram_json "  "]

# worst slack of the paths between the two clocks, recovery and removal included
set slacks {}
set slack_json {}
foreach {from to} {core_clk axil_clk axil_clk core_clk} {
    foreach {side check} {max setup min hold} {
        foreach scene {func_ss func_ff} {
            set worst ""
            foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                              -scenes $scene -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst eq ""} {
                fail "no $check path from $from to $to in $scene"
            }
            dict set slacks $from $check $scene $worst
            lappend slack_json "${from}_to_${to}_${check}_[string toupper [lindex [split $scene _] end]]_ps" \
                [format %.2f $worst]
        }
    }
}

# Let d be the delay of the axil_clk pin's edge behind the core_clk pin's. Paths from
# core_clk to axil_clk gain d in setup and lose it in hold, paths the other way the reverse.
proc worst_slack {slacks from check} {
    tcl::mathfunc::min {*}[dict values [dict get $slacks $from $check]]
}
set bounds [list \
    core_clk setup ">= -" [worst_slack $slacks core_clk setup] \
    core_clk hold "<= +" [worst_slack $slacks core_clk hold] \
    axil_clk setup "<= +" [worst_slack $slacks axil_clk setup] \
    axil_clk hold ">= -" [worst_slack $slacks axil_clk hold]]
set skew_rows {}
foreach {from check relation slack} $bounds {
    set to [expr {$from eq "core_clk" ? "axil_clk" : "core_clk"}]
    lappend skew_rows [list "$from to $to" $check \
        [format %.1f [dict get $slacks $from $check func_ss]] [format %.1f [dict get $slacks $from $check func_ff]] \
        "d $relation[format %.1f $slack]"]
}
set late [expr {min([worst_slack $slacks core_clk hold], [worst_slack $slacks axil_clk setup])}]
set early [expr {min([worst_slack $slacks core_clk setup], [worst_slack $slacks axil_clk hold])}]
puts [format "integration: axil_clk may reach its pin from %.1f ps before to %.1f ps after core_clk" $early $late]
append sections [table "Slack of the crossings in func mode, run $run" \
    {Paths Check "SS slack (ps)" "FF slack (ps)" "Bound on d (ps)"} $skew_rows] \n
append sections [format "Skew tolerated: -%.1f ps <= d <= +%.1f ps, where d is the arrival of axil_clk\
    at its pin less that of core_clk at its pin\n\n" \
    $early $late]
dict set json crossing_slack [json_object $slack_json "  "]
dict set json skew [json_object [list axil_earliest_ps [format %.2f [expr {-$early}]] \
    axil_latest_ps [format %.2f $late]] "  "]

# port budgets as the constraints set them: func for the functional ports, shift for scan
set interfaces {
    func "Ingress (s_axis\\_)" {^s_axis_}
    func "Egress (m_axis\\_)" {^m_axis_}
    func "Timing error (err\\_)" {^err_}
    func "Configuration (s_axil\\_)" {^s_axil_}
    shift "Scan chain 0" {^scan_(in|out)\[0\]$}
    shift "Scan chains 1 to 15" {^scan_(in|out)\[}
}
set periods {}
set budgets {}
foreach mode {func shift} {
    set_mode $mode
    write_sdc -mode $mode $out/integration_$mode.sdc
    foreach clock [all_clocks] {
        dict set periods $mode [get_name $clock] [get_property $clock period]
    }
    set channel [open $out/integration_$mode.sdc]
    while {[gets $channel line] >= 0} {
        if {![regexp {^set_(input|output)_delay\s+(\S+)\s+-clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(.*)\}\]$} \
                $line -> direction delay clock options ports]} continue
        set sides {min max}
        regexp -- {-(min|max)\M} $options -> sides
        foreach port $ports {
            foreach side $sides {
                dict set budgets $mode $direction $port [list $clock $side] $delay
            }
        }
    }
    close $channel
}
set budget_rows {}
set budget_json {}
set taken {}
foreach {mode label pattern} $interfaces {
    foreach direction {input output} {
        set found {}
        set count 0
        if {![dict exists $budgets $mode $direction]} continue
        dict for {port values} [dict get $budgets $mode $direction] {
            if {[dict exists $taken $port]} continue
            if {![regexp $pattern $port]} continue
            dict set taken $port 1
            incr count
            set clocks [lsort -unique [lmap key [dict keys $values] {lindex $key 0}]]
            if {[llength $clocks] != 1} {
                fail "$port has delays against [join $clocks { and }] in $mode mode"
            }
            set clock [lindex $clocks 0]
            foreach side {min max} {
                if {![dict exists $values [list $clock $side]]} {
                    fail "$port has no $side $direction delay in $mode mode"
                }
            }
            lappend found [list $clock [dict get $values [list $clock max]] [dict get $values [list $clock min]]]
        }
        if {!$count} continue
        if {[llength [lsort -unique $found]] != 1} {
            fail "the $direction ports of $label have different budgets in $mode mode"
        }
        lassign [lindex $found 0] clock max min
        set period [dict get $periods $mode $clock]
        set block_part [expr {$period - $max}]
        lappend budget_rows [list $label "$direction ($count)" "$clock ($mode)" [format %.0f $period] \
            [format %.0f $max] [format %.0f $block_part] [format %.0f $min]]
        lappend budget_json "$label $direction" [json_object [list clock [json_string $clock] mode [json_string $mode] \
            period_ps [format %.0f $period] outside_max_ps [format %.0f $max] block_ps [format %.0f $block_part] \
            outside_min_ps [format %.0f $min]] "    "]
    }
}
if {[llength $budget_rows] < 8} {
    fail "found budgets for [llength $budget_rows] interface directions, expected at least 8"
}

# the functional budgets against the specification's
set specified 0
set port_entry {\[\[timing\.port\]\]\s*name = "([^"]+)"\s*modes = \["func"\]\s*}
append port_entry {input_ns = \[[0-9.]+, ([0-9.]+)\]\s*output_ns = \[[0-9.]+, ([0-9.]+)\]}
foreach {- name input output} [regexp -all -inline $port_entry $limits] {
    incr specified
    foreach {direction limit} [list input $input output $output] {
        dict for {port values} [dict get $budgets func $direction] {
            if {![string match $name $port]} continue
            set max [lindex [dict values [dict filter $values script {key value} {expr {[lindex $key 1] eq "max"}}]] 0]
            if {abs($max - $limit * 1e3) > 0.5} {
                fail "$port: $direction delay $max ps in the constraints, $limit ns in $limits_file"
            }
        }
    }
}
if {!$specified} {
    fail "$limits_file gives no functional port budget"
}
puts "integration: [llength $budget_rows] port budgets, the functional ones as $limits_file gives them"
append sections [table "Port budgets, as the block was closed (run $run)" \
    {Interface "Direction (ports)" "Clock (mode)" "Period (ps)" "Outside, max (ps)" "Block (ps)" "Outside, min (ps)"} \
    $budget_rows] \n
dict set json port_budgets [json_object $budget_json "  "]

# M9 supply straps and the die's supply pins, from the database
set strap_rows {}
set strap_json {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "the layout has no net $net_name"
    }
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {![llength $straps]} {
        fail "$net_name has no special wire on M9"
    }
    set widths {}
    foreach box $straps {
        lassign $box x0 y0 x1 y1
        if {$y1 - $y0 <= $x1 - $x0} {
            fail "$net_name has an M9 strap that does not run north at ([um $x0], [um $y0])"
        }
        lappend widths [expr {$x1 - $x0}]
    }
    set widths [lsort -unique -integer $widths]
    set centres [lsort -integer [lmap box $straps {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]]
    set steps [lsort -unique -integer [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {expr {$b - $a}}]]
    set spans {}
    foreach box $straps {
        dict incr spans "[um [lindex $box 1]] to [um [lindex $box 3]]"
    }
    set span_text [join [lmap {span count} $spans {string cat "$count from y = $span"}] ", "]
    set pins 0
    set pins_on_straps 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} continue
                incr pins
                if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $straps} {
                    incr pins_on_straps
                }
            }
        }
    }
    if {!$pins} {
        fail "$net_name has no die pin on M9"
    }
    set pitch [join [lmap step $steps {um $step}] " and "]
    lappend strap_rows [list $net_name M9 [join [lmap width $widths {um $width}] ", "] $pitch [llength $straps] \
        [um [lindex $centres 0]] $span_text "$pins, $pins_on_straps on the straps"]
    lappend strap_json $net_name [json_object [list layer [json_string M9] width_um [um [lindex $widths 0]] \
        pitch_um [um [lindex $steps 0]] count [llength $straps] first_centre_um [um [lindex $centres 0]] \
        pins_m9 $pins pins_on_straps $pins_on_straps] "    "]
    puts "integration: $net_name [llength $straps] M9 straps, $pins die pins on M9"
}
append sections [table "Supply straps on M9, from the database (run $run)" \
    {Net Layer "Width (um)" "Pitch (um)" Count "First centre, x (um)" "Extent (um)" "Die pins on M9"} \
    $strap_rows] \n
dict set json supply_straps [json_object $strap_json "  "]

# die outline and notch
set die [$block getDieArea]
set points [lmap point [[$block getDieAreaPolygon] getPoints] {list {*}$point}]
set inner [lsearch -all -inline -index 0 -not -regexp $points "^([$die xMin]|[$die xMax])\$"]
set inner [lsearch -all -inline -index 1 -not -regexp $inner "^([$die yMin]|[$die yMax])\$"]
if {[llength $points] != 6 || [llength $inner] != 1} {
    fail "the die is not an L: [llength $points] vertices ($points)"
}
lassign [lindex $inner 0] notch_x notch_y
foreach x [list [$die xMin] [$die xMax]] {
    foreach y [list [$die yMin] [$die yMax]] {
        if {[list $x $y] ni $points} {
            set far_x $x
            set far_y $y
        }
    }
}
set notch [list [expr {min($notch_x, $far_x)}] [expr {min($notch_y, $far_y)}] \
    [expr {max($notch_x, $far_x)}] [expr {max($notch_y, $far_y)}]]
set vertices [join [lmap point $points {string cat "([um [lindex $point 0]], [um [lindex $point 1]])"}] " "]

# the LEF abstract: size, origin, and whether any pin or obstruction enters the notch
set lef [read_file $abstract]
if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $lef -> lef_width lef_height]} {
    fail "$abstract has no SIZE"
}
set lef_foreign "no FOREIGN"
if {[regexp {\n\s*FOREIGN\s+\S+\s+([-0-9.]+)\s+([-0-9.]+)} $lef -> x y]} {
    set lef_foreign "FOREIGN at ($x, $y)"
}
set lef_origin "no ORIGIN, so (0, 0)"
if {[regexp {\n\s*ORIGIN\s+([-0-9.]+)\s+([-0-9.]+)} $lef -> x y]} {
    set lef_origin "ORIGIN ($x, $y)"
}
set in_notch 0
set rectangles 0
set east_top 0.0
lassign [lmap value $notch {expr {$value / double($dbu)}}] nx0 ny0 nx1 ny1
set number {([-0-9.]+)}
foreach {- x0 y0 x1 y1} [regexp -all -inline "RECT\\s+$number\\s+$number\\s+$number\\s+$number\\s*;" $lef] {
    incr rectangles
    if {$x1 > $nx0 && $x0 < $nx1 && $y1 > $ny0 && $y0 < $ny1} {
        incr in_notch
    }
    if {$y1 > $ny0} {
        set east_top [expr {max($east_top, $x1)}]
    }
}
if {!$rectangles} {
    fail "$abstract has no shapes"
}
if {abs($lef_width - ([$die xMax] - [$die xMin]) / double($dbu)) > 0.0005
    || abs($lef_height - ([$die yMax] - [$die yMin]) / double($dbu)) > 0.0005} {
    fail "$abstract has SIZE $lef_width BY $lef_height, the die is [um [$die dx]] x [um [$die dy]] um"
}
if {$in_notch} {
    fail "$abstract has $in_notch shapes inside the notch"
}
puts "integration: die [um [$die dx]] x [um [$die dy]] um, notch from ([um $notch_x], [um $notch_y]) um;\
    LEF SIZE $lef_width BY $lef_height"
lassign $notch x0 y0 x1 y1
set notch_text "([um $x0], [um $y0]) to ([um $x1], [um $y1]), [um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]] um"
set outline_rows [list \
    [list "Die (bounding box)" "[um [$die dx]] x [um [$die dy]] um" "SIZE $lef_width BY $lef_height"] \
    [list "Origin" "([um [$die xMin]], [um [$die yMin]])" "$lef_foreign, $lef_origin"] \
    [list "Outline" "L with vertices $vertices" "not carried, the abstract is a box"] \
    [list "Notch's inner corner" "([um $notch_x], [um $notch_y])" \
        "no shape east of x = [format %.3f $east_top] above y = [um $notch_y]"] \
    [list "Notch" $notch_text "$in_notch of $rectangles pins and obstructions inside"]]
append sections [table "Outline, database and LEF abstract (run $run)" {Item Database "LEF abstract"} $outline_rows] \n
dict set json outline [json_object [list die_width_um [um [$die dx]] die_height_um [um [$die dy]] \
    notch_x_um [um $notch_x] notch_y_um [um $notch_y] lef_width_um $lef_width lef_height_um $lef_height \
    lef_shapes_in_notch $in_notch] "  "]

# write the report
set text "Integration figures of run $run (sign-off verdict $verdict)\n\n"
append text "Layout: $database\nSign-off folder: $signoff_run\nParasitics: $parasitics\n\n"
append text $sections
append text "What sign-off's power and IR runs used:\n\n"
foreach quote $quotes {
    append text "    $quote\n"
}
set channel [open $out/integration.txt w]
puts -nonewline $channel $text
close $channel

set channel [open $out/integration.json w]
puts $channel [json_object [list run [json_string $run] verdict [json_string $verdict] \
    layout [json_string $database] signoff [json_string $signoff_run] {*}$json]]
close $channel
puts "integration: wrote $out/integration.txt and $out/integration.json"
puts "integration: PASS"
