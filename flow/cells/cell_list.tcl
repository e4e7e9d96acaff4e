#!/usr/bin/env tclsh

proc fail {message} {
    puts stderr "cell_list: $message"
    exit 1
}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto -encoding utf-8
    set text [read $channel]
    close $channel
    return $text
}

proc strip_comments {text} {
    regsub -all {/\*.*?\*/} $text " " text
    if {[string first "/*" $text] >= 0} {
        fail "unclosed comment"
    }
    return [string map [list "\\\r\n" " " "\\\n" " "] $text]
}

# liberty statements of one line
proc statements {line} {
    set found {}
    while {[string trim $line] ne ""} {
        if {[regexp {^\s*\}\s*;?(.*)$} $line -> line]} {
            lappend found [list close]
        } elseif {[regexp {^\s*([A-Za-z_][A-Za-z0-9_.]*)\s*\(((?:[^()"]|"[^"]*")*)\)\s*\{(.*)$} $line -> word values line]} {
            lappend found [list open $word [string trim $values]]
        } elseif {[regexp {^\s*([A-Za-z_][A-Za-z0-9_.]*)\s*\(((?:[^()"]|"[^"]*")*)\)\s*;?(.*)$} $line -> word values line]} {
            lappend found [list complex $word [string trim $values]]
        } elseif {[regexp {^\s*([A-Za-z_][A-Za-z0-9_.]*)\s*:\s*("[^"]*"|[^;{}"]*?)\s*(?:;|$)(.*)$} $line -> word value line]} {
            lappend found [list simple $word [string trim $value \"]]
        } else {
            fail "unparsed text '[string trim $line]'"
        }
    }
    return $found
}

# cells as {name {pin {direction function}} states memory}, where states are the names
# that ff, latch and statetable groups give to stored values. a bus or bundle stands for
# its members, which share its direction and function.
proc read_cells {path} {
    set cells {}
    set groups {}
    # lines without a brace or a colon hold only table values
    foreach line [regexp -all -inline -line {^.*[{}:].*$} [strip_comments [read_text $path]]] {
        set depth [llength $groups]
        if {$depth > 3} {
            if {[string first "\{" $line] < 0 && [string first "\}" $line] < 0} {
                continue
            }
            if {[string trim $line] eq "\}"} {
                set groups [lrange $groups 0 end-1]
                continue
            }
            if {[regexp {^\s*[A-Za-z_][A-Za-z0-9_]*\s*\([^"(){}]*\)\s*\{\s*$} $line]} {
                lappend groups {}
                continue
            }
        }
        foreach statement [statements $line] {
            lassign $statement kind word value
            switch $kind {
                open {
                    lappend groups [list $word $value]
                    set depth [llength $groups]
                    if {$depth == 2 && $word eq "cell"} {
                        set cell [string trim $value \"]
                        set pins {}
                        set states {}
                        set memory 0
                    } elseif {$depth == 3 && [info exists cell]} {
                        switch $word {
                            pin - bus - bundle {
                                set pin [string trim $value \"]
                                dict set pins $pin {direction {} function {}}
                            }
                            memory {
                                set memory 1
                            }
                            ff - latch - ff_bank - latch_bank {
                                lappend states {*}[split [string map {\" {} " " {}} $value] ,]
                            }
                            statetable {
                                lappend states {*}[string map {\" {} , { }} [lindex [split $value ,] end]]
                            }
                        }
                    }
                }
                close {
                    if {![llength $groups]} {
                        fail "$path: unbalanced braces"
                    }
                    if {$depth == 2 && [info exists cell]} {
                        lappend cells [list $cell $pins $states $memory]
                        unset cell
                    }
                    set groups [lrange $groups 0 end-1]
                    set depth [llength $groups]
                }
                simple {
                    if {$depth == 3 && [info exists cell] && [lindex $groups end 0] in {pin bus bundle}} {
                        switch $word {
                            direction { dict set pins $pin direction $value }
                            function { dict set pins $pin function $value }
                            state_function { dict set pins $pin function state }
                        }
                    }
                }
            }
        }
    }
    if {[llength $groups]} {
        fail "$path: unbalanced braces"
    }
    if {![llength $cells]} {
        fail "$path holds no cell"
    }
    return $cells
}

# a liberty function as a Tcl expression on truth-table bit masks
proc parse_function {text} {
    set rest [regsub -all {[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\s} $text {}]
    if {$rest ne ""} {
        error "unknown characters '$rest' in \"$text\""
    }
    set ::tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]} $text]
    set ::position 0
    set ::names {}
    set result [parse_or]
    if {$::position != [llength $::tokens]} {
        error "trailing text in \"$text\""
    }
    return $result
}

proc peek {} {
    return [lindex $::tokens $::position]
}

proc parse_or {} {
    set result [parse_and]
    while {[peek] in {+ |}} {
        incr ::position
        set result "($result | [parse_and])"
    }
    return $result
}

proc parse_and {} {
    set result [parse_xor]
    while {[peek] in {* &} || [regexp {^[A-Za-z_01(!]} [peek]]} {
        if {[peek] in {* &}} {
            incr ::position
        }
        set result "($result & [parse_xor])"
    }
    return $result
}

proc parse_xor {} {
    set result [parse_not]
    while {[peek] eq "^"} {
        incr ::position
        set result "($result ^ [parse_not])"
    }
    return $result
}

proc parse_not {} {
    if {[peek] eq "!"} {
        incr ::position
        return "(\$full ^ [parse_not])"
    }
    set token [peek]
    incr ::position
    if {$token eq "("} {
        set result [parse_or]
        if {[peek] ne ")"} {
            error "unbalanced parenthesis"
        }
        incr ::position
    } elseif {$token eq "0"} {
        set result 0
    } elseif {$token eq "1"} {
        set result "\$full"
    } elseif {[regexp {^[A-Za-z_]} $token]} {
        if {$token ni $::names} {
            lappend ::names $token
        }
        set result "\$mask($token)"
    } else {
        error "unexpected '$token'"
    }
    while {[peek] eq "'"} {
        incr ::position
        set result "(\$full ^ $result)"
    }
    return $result
}

# truth table as a list of bits, row r holding input i at bit i of r
proc truth_table {expression inputs} {
    set rows [expr {1 << [llength $inputs]}]
    set full [expr {(1 << $rows) - 1}]
    foreach input $inputs {
        set mask($input) 0
    }
    for {set row 0} {$row < $rows} {incr row} {
        set i 0
        foreach input $inputs {
            if {($row >> $i) & 1} {
                set mask($input) [expr {$mask($input) | (1 << $row)}]
            }
            incr i
        }
    }
    set value [expr $expression]
    set bits {}
    for {set row 0} {$row < $rows} {incr row} {
        lappend bits [expr {($value >> $row) & 1}]
    }
    return $bits
}

proc invert {table} {
    lmap bit $table { expr {1 - $bit} }
}

proc dual {table} {
    set last [expr {[llength $table] - 1}]
    set result {}
    for {set row 0} {$row <= $last} {incr row} {
        lappend result [expr {1 - [lindex $table [expr {$last ^ $row}]]}]
    }
    return $result
}

proc ones {value} {
    set count 0
    while {$value} {
        incr count [expr {$value & 1}]
        set value [expr {$value >> 1}]
    }
    return $count
}

proc is_monotone {table width} {
    for {set row 0} {$row < [llength $table]} {incr row} {
        for {set i 0} {$i < $width} {incr i} {
            if {!(($row >> $i) & 1) && [lindex $table $row] > [lindex $table [expr {$row | (1 << $i)}]]} {
                return 0
            }
        }
    }
    return 1
}

# input groups of a monotone table that is an OR of ANDs over disjoint inputs, or 0
proc and_groups {table width} {
    set minimal {}
    for {set row 0} {$row < [llength $table]} {incr row} {
        if {![lindex $table $row]} continue
        set prime 1
        for {set i 0} {$i < $width} {incr i} {
            if {(($row >> $i) & 1) && [lindex $table [expr {$row & ~(1 << $i)}]]} {
                set prime 0
                break
            }
        }
        if {$prime} {
            lappend minimal $row
        }
    }
    set covered 0
    set wide 0
    foreach group $minimal {
        if {$covered & $group} {
            return 0
        }
        set covered [expr {$covered | $group}]
        if {[ones $group] > 1} {
            set wide 1
        }
    }
    if {$covered != (1 << $width) - 1 || !$wide || [llength $minimal] < 2} {
        return 0
    }
    return [llength $minimal]
}

proc is_majority {table width} {
    if {$width < 3 || $width % 2 == 0} {
        return 0
    }
    set threshold [expr {($width + 1) / 2}]
    for {set row 0} {$row < [llength $table]} {incr row} {
        if {[lindex $table $row] != ([ones $row] >= $threshold)} {
            return 0
        }
    }
    return 1
}

# reason to bar a cell, or empty. AOI, OAI and majority cells are also found by the
# function of each output, so a renamed cell is caught too (the carry of FAx1 is an
# inverted majority).
proc judge {cell pins states} {
    set base [lindex [split $cell _] 0]
    if {[regexp {x[0-9]*p[0-9]+[A-Za-z]*$} $base]} {
        return "fractional drive"
    }
    if {[regexp {^(AOI|OAI)([0-9]+)x} $base -> kind sizes] && [string length $sizes] >= 3} {
        return "$kind with [string length $sizes] input groups"
    }
    if {[regexp {^MAJ} $base]} {
        return "majority by name"
    }
    set inputs [dict keys [dict filter $pins script {pin data} { expr {[dict get $data direction] eq "input"} }]]
    dict for {pin data} $pins {
        if {[dict get $data direction] ne "output"} continue
        set function [dict get $data function]
        if {$function eq "state"} continue
        if {$function eq ""} {
            if {[llength $states]} continue
            fail "$cell/$pin has no function, so the cell can't be judged"
        }
        if {[catch {parse_function $function} expression]} {
            fail "$cell/$pin: $expression"
        }
        set sequential 0
        foreach name $::names {
            if {$name in $states} {
                set sequential 1
            } elseif {$name ni $inputs} {
                fail "$cell/$pin reads '$name', which is no input of the cell"
            }
        }
        if {$sequential} continue
        set used [lsort $::names]
        set width [llength $used]
        if {$width > 12} {
            fail "$cell/$pin has $width inputs, too many to judge"
        }
        set table [truth_table $expression $used]
        if {[is_majority $table $width] || [is_majority [invert $table] $width]} {
            return "majority function on $pin"
        }
        set complement [invert $table]
        if {[is_monotone $complement $width]} {
            set groups [and_groups $complement $width]
            if {$groups >= 3} {
                return "AOI function with $groups input groups on $pin"
            }
            set groups [and_groups [dual $complement] $width]
            if {$groups >= 3} {
                return "OAI function with $groups input groups on $pin"
            }
        }
    }
    return ""
}

# taps, fillers and decaps have no Liberty, so they are never barred
proc kit_libraries {} {
    if {![info exists ::env(FLOW_HOME)]} {
        fail "FLOW_HOME is not set and no Liberty was named"
    }
    set folder [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
    set found {}
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach vt {LVT RVT SLVT} {
            foreach corner {SS TT FF} {
                set files [glob -nocomplain -directory $folder asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
                if {![llength $files]} {
                    fail "no $group $vt $corner Liberty in $folder"
                }
                lappend found {*}[lsort $files]
            }
        }
    }
    return $found
}

if {[llength $argv] < 1} {
    puts stderr "usage: tclsh cell_list.tcl OUTPUT_DIR ?LIBERTY ...?"
    exit 2
}
set output [lindex $argv 0]
set libraries [lrange $argv 1 end]
if {![llength $libraries]} {
    set libraries [kit_libraries]
}

# judge every cell of every library
# memories are macros, which the list neither allows nor bars
set barred {}
set allowed {}
set memories {}
foreach library $libraries {
    if {![file readable $library]} {
        fail "can't read $library"
    }
    foreach entry [read_cells $library] {
        lassign $entry cell pins states memory
        if {$memory} {
            dict set memories $cell 1
            continue
        }
        set reason [judge $cell $pins $states]
        if {$reason ne ""} {
            if {![dict exists $barred $cell]} {
                dict set barred $cell $reason
            }
        } else {
            dict set allowed $cell 1
        }
    }
}

# a cell barred in one corner is barred in all
set allowed [lsort [dict keys [dict filter $allowed script {cell yes} { expr {![dict exists $barred $cell]} }]]]
set dont_use [lsort [dict keys $barred]]

file mkdir $output
foreach {name cells} [list allowed.txt $allowed dont_use.txt $dont_use] {
    set channel [open [file join $output $name].tmp w]
    puts -nonewline $channel [join [concat $cells {{}}] \n]
    close $channel
    file rename -force [file join $output $name].tmp [file join $output $name]
}
foreach cell $dont_use {
    puts "barred $cell: [dict get $barred $cell]"
}
foreach cell [lsort [dict keys $memories]] {
    puts "left out $cell: memory"
}
puts "cell_list: [llength $libraries] libraries, [llength $allowed] cells allowed, [llength $dont_use] barred, [dict size $memories] memories left out"
