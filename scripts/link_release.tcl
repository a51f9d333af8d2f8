# Links one netlist against the kit's cells and the SRAM release
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set release $env(RELEASE)

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $release/lef/*.lef]] {
  read_lef $lef
}

read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [lsort [glob $release/lib/*_slow_1p08V_125C.lib]] {
  read_liberty $lib
}

read_verilog $env(NETLIST)
link_design $env(TOP)
puts "link_release: $env(TOP) linked, [llength [get_cells *]] instances"
