lassign $argv source target port

set file [open $source]
set text [read $file]
close $file

# the port buffer of the layout becomes an inverter
set found 0
foreach {whole cell name pins} [regexp -all -inline -indices {(sg13g2_buf_\d+)\s+(\S+)\s+\(([^;]*)\);} $text] {
  set body [string range $text {*}$pins]
  if {[regexp "\\(\\s*[string map {[ \\[ ] \\]} $port]\\s*\\)" $body]} {
    set found 1
    break
  }
}
if {!$found} {
  puts stderr "no buffer on port $port in $source"
  exit 1
}
set old [string range $text {*}$cell]
puts "[string range $text {*}$name] on $port changed from $old to sg13g2_inv_1"
set text [string replace $text {*}$pins [string map {.X( .Y(} $body]]
set text [string replace $text {*}$cell sg13g2_inv_1]

set file [open $target w]
puts -nonewline $file $text
close $file
