if {[llength $argv] != 2} {
    puts stderr "usage: tclsh test.tcl CELL_LIST_SCRIPT OUTPUT_DIR"
    exit 2
}
lassign $argv script output
set case [file normalize [file join [file dirname [info script]] .. cases liberty cell_list_case.lib]]
set failures 0
set quiet 0

proc check {condition message} {
    if {$condition} {
        if {!$::quiet} {
            puts "pass: $message"
        }
    } else {
        if {!$::quiet} {
            puts "FAIL: $message"
        }
        incr ::failures
    }
}

proc read_list {path} {
    set channel [open $path r]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

# standard cells and memories named in the libraries, read apart from the script
proc library_cells {libraries} {
    set cells {}
    set memories {}
    foreach library $libraries {
        set text [read_text $library]
        set starts [regexp -all -inline -indices -line {^\s*cell\s*\(\s*"?[A-Za-z0-9_]+} $text]
        lappend starts [list [string length $text] 0]
        for {set i 0} {$i < [llength $starts] - 1} {incr i} {
            set start [lindex $starts $i 0]
            set body [string range $text $start [expr {[lindex $starts $i+1 0] - 1}]]
            regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)} $body -> name
            if {[regexp {\mmemory\s*\(\s*\)\s*\{} $body]} {
                dict set memories $name 1
            } else {
                dict set cells $name 1
            }
        }
    }
    return [list [lsort [dict keys $cells]] [lsort [dict keys $memories]]]
}

# the script's runs, several at a time: {name {libraries}} to {name {status log}}
proc run_script {script output runs} {
    set pipes {}
    foreach {name libraries} $runs {
        file delete -force [file join $output $name]
        set pipe [open |[list tclsh $script [file join $output $name] {*}$libraries 2>@1] r]
        dict set pipes $name $pipe
    }
    set results {}
    dict for {name pipe} $pipes {
        set log [read $pipe]
        set status [catch {close $pipe}]
        dict set results $name [list $status $log]
    }
    return $results
}

proc lists_of {output name} {
    set folder [file join $output $name]
    if {![file exists [file join $folder allowed.txt]] || ![file exists [file join $folder dont_use.txt]]} {
        return {}
    }
    return [list [read_list [file join $folder allowed.txt]] [read_list [file join $folder dont_use.txt]]]
}

# cell names of one threshold flavour, without their suffix
proc flavour {names suffix} {
    set found {}
    foreach name $names {
        if {[regexp "^(.*)_ASAP7_75t_${suffix}\$" $name -> base]} {
            lappend found $base
        }
    }
    return $found
}

# kit libraries of the given families, flavours and corners
proc kit {patterns} {
    set folder [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
    set files {}
    foreach pattern $patterns {
        set found [lsort [glob -nocomplain -directory $folder $pattern]]
        check [expr {[llength $found] > 0}] "the kit has $pattern"
        lappend files {*}$found
    }
    return $files
}

proc kit_examples {allowed barred suffix} {
    foreach cell {AOI211x1 AOI221x1 AOI222xp33 OAI311xp33 MAJx2 MAJIxp5 FAx1 INVxp33 NAND2x1p5 ICGx2p67DC} {
        check [expr {"${cell}_ASAP7_75t_$suffix" in $barred}] "${cell}_ASAP7_75t_$suffix is barred"
    }
    foreach cell {AOI21x1 OAI22x1 AO211x2 AO333x2 OA222x2 BUFx2 INVx1 DFFHQNx1 SDFHx1 ICGx1 DHLx1 TIEHIx1} {
        check [expr {"${cell}_ASAP7_75t_$suffix" in $allowed}] "${cell}_ASAP7_75t_$suffix is allowed"
    }
}

# both lists written, together the libraries' standard cells, each once
proc check_lists {output name results libraries} {
    lassign [dict get $results $name] status log
    check [expr {$status == 0}] "$name: the script runs"
    if {$status && !$::quiet} {
        puts $log
    }
    set lists [lists_of $output $name]
    check [expr {[llength $lists] == 2}] "$name: both lists are written"
    lassign $lists allowed barred
    lassign [library_cells $libraries] cells memories
    check [expr {[lsort [concat $allowed $barred]] eq $cells}] "$name: the lists together hold each standard cell of the libraries once"
    set listed 0
    foreach memory $memories {
        if {$memory in $allowed || $memory in $barred} {
            incr listed
        }
    }
    check [expr {$listed == 0}] "$name: no memory is listed ([llength $memories] given)"
    return [list $allowed $barred]
}

proc case_library {script output case} {
    set results [run_script $script $output [list case [list $case]]]
    lassign [dict get $results case] status log
    check [expr {$status == 0}] "the script runs on the case library"
    if {!$::quiet} {
        puts $log
    }
    set expected {
        VOTE3x1_CASE barred
        VOTE3x2_CASE barred
        SUMx1_CASE barred
        CPLX211x1_CASE barred
        CPLX311x1_CASE barred
        BUFx1p5_CASE barred
        BUFx2_CASE allowed
        CPLX21x1_CASE allowed
        CPLX22x1_CASE allowed
        GRP211x2_CASE allowed
        NOR3x1_CASE allowed
        FLOP2x1_CASE allowed
        FLOPx1_CASE allowed
    }
    lassign [lists_of $output case] allowed barred
    dict for {cell verdict} $expected {
        set list [expr {$verdict eq "barred" ? $barred : $allowed}]
        check [expr {$cell in $list}] "$cell is $verdict"
    }
    check [expr {[llength $allowed] + [llength $barred] == [dict size $expected]}] "no other cell is listed, and the memory RAM4x2_CASE is not"

    # a function that can't be read stops the script
    set channel [open $case r]
    set text [string map {"(A1 & A2) | B | C" "(A1 & A2) | B % C"} [read $channel]]
    close $channel
    set broken [file join $output unreadable.lib]
    set channel [open $broken w]
    puts -nonewline $channel $text
    close $channel
    set results [run_script $script $output [list unreadable [list $broken]]]
    lassign [dict get $results unreadable] status log
    if {!$::quiet} {
        puts $log
    }
    check [expr {$status != 0}] "an unreadable function fails the script"
    check [expr {![file exists [file join $output unreadable allowed.txt]]}] "no list is written after a failure"
}

# the installed kit as another block gives it: one flavour at one corner, several flavours,
# every corner of one flavour, the whole folder, and a memory with the multi-bit flops
proc kit_sets {script output {broad 1}} {
    if {![info exists ::env(FLOW_HOME)]} {
        check 0 "FLOW_HOME names the installed flow platforms"
        return
    }
    set runs [list rvt_slow [kit {asap7sc7p5t_*_RVT_SS_nldm_2*.lib*}] \
        memory_multibit [kit {fakeram7_256x32.lib asap7sc7p5t_DFFHQNV4X_RVT_SS_nldm_FAKE.lib}]]
    if {$broad} {
        lappend runs three_slow [kit {asap7sc7p5t_*_LVT_SS_nldm_2*.lib* asap7sc7p5t_*_RVT_SS_nldm_2*.lib* asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*}] \
            rvt_corners [kit {asap7sc7p5t_*_RVT_SS_nldm_2*.lib* asap7sc7p5t_*_RVT_TT_nldm_2*.lib* asap7sc7p5t_*_RVT_FF_nldm_2*.lib*}] \
            everything [kit {*.lib*}]
    }
    set results [run_script $script $output $runs]

    lassign [check_lists $output rvt_slow $results [dict get $runs rvt_slow]] allowed barred
    kit_examples $allowed $barred R
    check [expr {[llength [flavour $allowed R]] == [llength $allowed] && [llength [flavour $barred R]] == [llength $barred]}] "rvt_slow: every cell listed is RVT"
    set rvt [list [flavour $allowed R] [flavour $barred R]]

    lassign [check_lists $output memory_multibit $results [dict get $runs memory_multibit]] allowed barred
    check [expr {"DFFHQNV4Xx1_ASAP7_75t_R" in $allowed}] "memory_multibit: the four-bit flop DFFHQNV4Xx1_ASAP7_75t_R is allowed"
    check [expr {"fakeram7_256x32" ni $allowed && "fakeram7_256x32" ni $barred}] "memory_multibit: fakeram7_256x32 is in neither list"
    if {!$broad} {
        return
    }

    lassign [check_lists $output three_slow $results [dict get $runs three_slow]] allowed barred
    foreach suffix {L R SL} {
        kit_examples $allowed $barred $suffix
        check [expr {[list [flavour $allowed $suffix] [flavour $barred $suffix]] eq $rvt}] "three_slow: the $suffix cells get the RVT cells' verdicts"
    }

    lassign [check_lists $output rvt_corners $results [dict get $runs rvt_corners]] allowed barred
    check [expr {[list [flavour $allowed R] [flavour $barred R]] eq $rvt && [llength [flavour $allowed R]] == [llength $allowed]}] "rvt_corners: every corner gives the lists of the slow corner"

    lassign [check_lists $output everything $results [dict get $runs everything]] allowed barred
    foreach suffix {L R SL SRAM} {
        kit_examples $allowed $barred $suffix
    }
    check [expr {"DFFHQNH2V2Xx1_ASAP7_75t_SL" in $allowed}] "everything: the multi-bit flop DFFHQNH2V2Xx1_ASAP7_75t_SL is allowed"
}

# damaged copies of the script, each of which the checks above must refuse
set damages {
    {majority found by name only} {{[is_majority $table $width] || [is_majority [invert $table] $width]} 0}
    {AOI and OAI found by name only} {{set groups [and_groups $complement $width]} {set groups 0}}
    {fractional drive missed without an integer part} {{x[0-9]*p[0-9]+} {x[0-9]+p[0-9]+}}
    {only the dont-use list written} {{list allowed.txt $allowed dont_use.txt $dont_use} {list dont_use.txt $dont_use}}
    {memories judged as standard cells} {{set memory 1} {set memory 0}}
    {bundles left unread} {{pin - bus - bundle} {pin - bus - bundle_unread}}
}

file delete -force $output
file mkdir $output
case_library $script $output $case
kit_sets $script $output
set real_failures $failures

set channel [open $script r]
set source [read $channel]
close $channel
set survivors 0
set index 0
foreach {damage change} $damages {
    incr index
    lassign $change from to
    if {[string first $from $source] < 0} {
        puts "FAIL: the damage '$damage' no longer applies to the script"
        incr real_failures
        continue
    }
    set folder [file join $output damaged_$index]
    file mkdir $folder
    set damaged [file join $folder cell_list.tcl]
    set channel [open $damaged w]
    puts -nonewline $channel [string map [list $from $to] $source]
    close $channel
    set failures 0
    set quiet 1
    case_library $damaged $folder $case
    kit_sets $damaged $folder 0
    set quiet 0
    if {$failures} {
        puts "pass: a script with $damage is refused ($failures checks fail)"
    } else {
        puts "FAIL: a script with $damage passes"
        incr survivors
    }
}

set failures [expr {$real_failures + $survivors}]
if {$failures} {
    puts "cell list test: $failures failed"
    exit 1
}
puts "cell list test: all passed"
