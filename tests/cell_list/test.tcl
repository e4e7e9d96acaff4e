if {[llength $argv] != 2} {
    puts stderr "usage: tclsh test.tcl CELL_LIST_SCRIPT OUTPUT_DIR"
    exit 2
}
lassign $argv script output
set case [file join [file dirname [info script]] .. cases liberty cell_list_case.lib]
set failures 0

proc check {condition message} {
    if {$condition} {
        puts "pass: $message"
    } else {
        puts "FAIL: $message"
        incr ::failures
    }
}

proc read_list {path} {
    set channel [open $path r]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}

# every cell of the case is barred or kept as named
file delete -force $output
set status [catch {exec tclsh $script $output $case 2>@1} log]
check [expr {$status == 0}] "the script runs on the case library"
puts $log
set expected {
    VOTE3x1_CASE barred
    SUMx1_CASE barred
    CPLX211x1_CASE barred
    CPLX311x1_CASE barred
    BUFx1p5_CASE barred
    BUFx2_CASE allowed
    CPLX21x1_CASE allowed
    CPLX22x1_CASE allowed
    GRP211x2_CASE allowed
    NOR3x1_CASE allowed
    FLOPx1_CASE allowed
}
set allowed {}
set barred {}
if {!$status} {
    set allowed [read_list [file join $output allowed.txt]]
    set barred [read_list [file join $output dont_use.txt]]
}
dict for {cell verdict} $expected {
    set list [expr {$verdict eq "barred" ? $barred : $allowed}]
    check [expr {$cell in $list}] "$cell is $verdict"
}
check [expr {[llength $allowed] + [llength $barred] == [dict size $expected]}] "no other cell is listed"

# a function that can't be read stops the script
set channel [open $case r]
set text [string map {"(A1 & A2) | B | C" "(A1 & A2) | B % C"} [read $channel]]
close $channel
set broken [file join $output unreadable.lib]
set channel [open $broken w]
puts -nonewline $channel $text
close $channel
set status [catch {exec tclsh $script [file join $output unreadable] $broken 2>@1} log]
puts $log
check [expr {$status != 0}] "an unreadable function fails the script"
check [expr {![file exists [file join $output unreadable allowed.txt]]}] "no list is written after a failure"

if {$failures} {
    puts "cell list test: $failures failed"
    exit 1
}
puts "cell list test: all passed"
