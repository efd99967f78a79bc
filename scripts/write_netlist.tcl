# Verilog view of a placed ssw

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def_file $::env(CHECK_DEF)
set netlist $::env(CHECK_NETLIST)

# Read the kit views and the layout
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $def_file

# Write the logic alone, without supplies
write_verilog $netlist
puts "netlist: wrote $netlist from $def_file"
