# The abstract has no parameters, so the partition instances must carry none.
# Their names are read from the instances, since the black box also lists
# the RTL's generate variables.
set dump [tee -q -s result.string dump t:attn_part]
foreach name [lsort -unique [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump]] {
  if {![string match "*parameter*" $name]} {
    setparam -unset $name t:attn_part
  }
}
