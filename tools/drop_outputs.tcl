lassign $argv source target module
set ports [lrange $argv 3 end]

set file [open $source]
set text [read $file]
close $file

# Netlists from synthesis and layout list bare port names in the header and declare them below it
foreach port $ports {
    set header "module\\s+\\\\?${module}\\s*\\(\[^;\]*\\)\\s*;"
    if {![regexp -indices $header $text span]} {
        puts stderr "drop_outputs: no module $module in $source"
        exit 1
    }
    set head [string range $text {*}$span]
    set names [lmap name [split [string range $head [expr {[string first ( $head] + 1}] [expr {[string last ) $head] - 1}]] ,] {string trim $name}]
    set kept [lsearch -all -inline -exact -not $names $port]
    if {[llength $kept] == [llength $names]} {
        puts stderr "drop_outputs: $module has no port $port in its header"
        exit 1
    }
    set head [string replace $head [expr {[string first ( $head] + 1}] [expr {[string last ) $head] - 1}] [join $kept ", "]]
    set text [string replace $text {*}$span $head]
    if {![regsub "(\\n\\s*)output(\\s+(?:\\\[\[0-9:\]+\\\]\\s*)?${port}\\s*;)" $text {\1wire\2} text]} {
        puts stderr "drop_outputs: no output declaration of $port"
        exit 1
    }
}

set file [open $target w]
puts -nonewline $file $text
close $file
