# Top synthesis

# Drop the parameters that the front end writes on every lane instance
# The lanes keep their defaults, and a parameter list on a hardened block
# stops OpenSTA's netlist reader.
set dump [tee -q -s result.string dump t:kpd_lane]
set names {}
foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:kpd_lane
}
puts "Removed lane instance parameters: [lsort -unique $names]"
