# CLOCK WIRE ESTIMATE
# The kit estimates clock wires at 51 ohm/um, but the trees run on M5 and above, at 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own that arrives well before the registers, which costs hold
# buffers on every macro input. The macros are left out of the build and hung on the register leaves.
set macro_clocks [detach_macro_clocks]

# TREES
# One tree per clock from its pin. The seam tree is built inside the seam region and joins its group afterwards.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable

# SEAM BRANCHES
# The seam's SRAMs span the region's height from x = 321 to 354 um, so its branch buffers are moved to the strips
# whose leaves they drive.
puts "Seam branch buffers moved: [centre_branch_buffers clk_seam 20]"

# FAR REGISTERS
# Registers that the clustering left more than 30 um from their leaf buffer take the nearest leaf of their tree.
puts "Registers moved to a nearer leaf: [rehang_far_registers 30]"

puts "Macro clock pins beside register leaves: [attach_macro_clocks $macro_clocks BUFx12f_ASAP7_75t_L]"

