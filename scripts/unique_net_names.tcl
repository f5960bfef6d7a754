# Unique net names

# Rename every net that shares its name with an instance
# Trees built before 6d9e2d5 gave some clock stages and their output nets one name, which
# the written Verilog cannot hold. Only names change, so wires and vias stay as they are.
read_db $::env(NAMES_DB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {![$net rename ${name}_net]} {
      puts "Net names: cannot rename $name"
      exit 1
    }
    incr renamed
  }
}
puts "Net names: renamed $renamed nets"
write_db $::env(NAMES_OUT)
