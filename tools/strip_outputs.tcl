# arguments: IN.v OUT.v PORT..
# Copies a flat netlist with the named outputs turned into plain wires, for an
# equivalence job whose reference was written without them.
lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source r]
set text [read $channel]
close $channel

foreach port $ports {
  set header_start [string first "module " $text]
  set header_end [string first ";" $text $header_start]
  set header [string range $text $header_start $header_end]
  set stripped [regsub -all "(,\\s*$port\\M)|(\\m$port\\s*,)" $header ""]
  if {$stripped eq $header} {
    error "the module header has no port $port"
  }
  set text [string replace $text $header_start $header_end $stripped]
  set declaration "\\moutput(\\s*\\\[\[^\]\]*\\\])?(\\s+$port\\s*;)"
  if {![regsub $declaration $text {wire\1\2} text]} {
    error "no output declaration of $port"
  }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
