# ------------------------------------------------------------------
# drop_ports.tcl  Turns output ports of a flat netlist into wires
# ------------------------------------------------------------------
lassign $argv source target
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

# module header
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> list_range]} {
  puts stderr "drop_ports: no module header in $source"
  exit 1
}
lassign $list_range first last
set names [lmap name [split [string range $text $first $last] ","] { string trim $name }]

foreach port $ports {
  set index [lsearch -exact $names $port]
  if {$index < 0} {
    puts stderr "drop_ports: $port is not in the port list of $source"
    exit 1
  }
  set names [lreplace $names $index $index]
}
set text [string replace $text $first $last "\n    [join $names ",\n    "]"]

# declarations
foreach port $ports {
  set pattern "output(\\s+\\\[\[^\\\]\]*\\\])?\\s+[string map {[ \\[ ] \\]} $port]\\s*;"
  set count [regsub -all $pattern $text "wire\\1 $port;" text]
  if {$count != 1} {
    puts stderr "drop_ports: $port is declared $count times in $source"
    exit 1
  }
}

set file [open $target w]
puts -nonewline $file $text
close $file
