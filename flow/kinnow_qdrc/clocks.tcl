# kinnow_qdrc clock sinks

# List the top's own register clock pins
# The partitions' clock pins count as registers in their views, and the SRAMs'
# clock pins in theirs. Both are left out, because each is placed on the tree
# apart from the registers.
proc register_sinks {clock} {
  lmap pin [clock_sinks $clock] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [get_property $cell ref_name] eq $::sram} continue
    set pin
  }
}
