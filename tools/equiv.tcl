set top $env(EQUIV_TOP)
set job_template [file join [file dirname [info script]] $top.eq.yaml]
if {[info exists env(EQUIV_JOB)]} {
    set job_template [file join [file dirname [info script]] $env(EQUIV_JOB).eq.yaml]
}

# eqcheck refuses a path through a link, and inputs in its working folder itself
set work [file normalize $env(EQUIV_WORK)]
file delete -force $work
file mkdir $work/in

proc run {args} {
    if {[catch {exec {*}$args 2>@1} output options]} {
        puts $output
        set code [lindex [dict get $options -errorcode] end]
        error "[lindex $args 0] failed ($code)"
    }
    return $output
}

# reference without the scan outputs, which the stitched chains will drive
set libraries {}
foreach library [concat $env(EQUIV_LIBERTY) $env(EQUIV_MACRO_LIBERTY)] {
    lappend libraries --lib $library
}
set blackboxes {}
foreach module $env(EQUIV_BLACKBOX) {
    lappend blackboxes --blackbox $module
}
run gatesyn ref --top $top {*}$libraries {*}$blackboxes --remove-port scan_out \
    --findings $work/in/ref.findings --threads 4 -o $work/in/ref.v {*}$env(EQUIV_RTL)

# the netlist keeps scan_out as an inner wire
set channel [open $env(EQUIV_NETLIST)]
set netlist [read $channel]
close $channel
if {![regexp -indices "module\\s+$top\\s*\\(\[^;\]*;" $netlist header]} {
    error "no module $top in $env(EQUIV_NETLIST)"
}
set ports [string range $netlist {*}$header]
if {[regsub -all {,\s*scan_out\M} $ports {} ports] != 1} {
    error "scan_out is not in the port list of $top"
}
set netlist [string replace $netlist {*}$header $ports]
if {[regsub -all {output\s*(\[[^\]]*\])?\s*scan_out\s*;} $netlist {wire \1 scan_out;} netlist] != 1} {
    error "scan_out is not declared once as an output of $top"
}
set channel [open $work/in/net.v w]
puts -nonewline $channel $netlist
close $channel

file copy $env(EQUIV_STAGES) $work/in/stages

set channel [open $job_template]
set job [read $channel]
close $channel
set quoted [join [lmap library [concat $env(EQUIV_LIBERTY) $env(EQUIV_MACRO_LIBERTY)] { string cat ' $library ' }] ", "]
set channel [open $work/job.yaml w]
puts -nonewline $channel [string map [list @LIBERTY@ $quoted] $job]
close $channel

# only exit 0 is a proof
cd $work
set status [catch {exec eqcheck --config job.yaml > eqcheck.out 2>@1} message options]
set channel [open eqcheck.out]
set output [read $channel]
close $channel
set verdict [lindex [regexp -all -inline -line {Verdict: .*$} $output] end]
puts $verdict
if {$status} {
    puts [join [lrange [split [string trim $output] \n] end-20 end] \n]
    exit 1
}

set channel [open result.txt w]
puts $channel $verdict
close $channel
