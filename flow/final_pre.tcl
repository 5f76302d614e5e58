source flow/layer_rc.tcl

# nets named as instances
# Netlist readers such as Yosys reject a wire that shares its name with a cell, as the buffers that hang the
# macros on the clock tree do with their output nets. Such nets take a suffix before the netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] == "NULL" } {
    continue
  }
  set suffix 0
  while { [$block findNet "${name}_net$suffix"] != "NULL" || [$block findInst "${name}_net$suffix"] != "NULL" } {
    incr suffix
  }
  $net rename "${name}_net$suffix"
  incr renamed
}
puts "Final: $renamed nets renamed apart from instances of the same name"
