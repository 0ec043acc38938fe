# Power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid with the block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Add cell rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Add the rail straps on M7
# The rails reach M8 and M9 only through M7, because a stack from M2 to M9
# cannot pass the M8 strap of the other net, which leaves the rails under it
# unfed (PDN-0179). pdngen stops these straps at the macro grids' halos,
# which are 1 um so that the first rail beyond a macro still meets them.
# The pitch is 5.4 um, close to a twenty-fifth of a quarter, so every row cut short
# between two macro columns meets two straps. At 10.8 um the rows beside
# the cell tables met one, 10 um from their far end, and dropped 3.6%.
add_pdn_stripe -grid core -layer M7 -width 0.288 -pitch 5.4 -offset 2.7

# Add the M8 and M9 mesh over the whole core
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 12.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 5.4 -offset 1.0

# Connect the rails up to M9
# Cut pitches of 0.078 on V6 and V7 and 0.114 on V8 keep pdngen's arrays
# within the kit's via spacing rules. The stacks from the rails to the M7
# straps are held to two cuts side by side. With the four that fill the
# crossing, their pads blocked about 8 M3 tracks under each strap, and
# clock tree 6's M3 shorts with the grid lay there. On clock tree 6's
# placement OpenROAD's analysis gave 1.14% on VDD with four cuts, 1.34% with
# two and 1.72% with one (specification, Power).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the ring macros' M4 straps to M8
# M5 crosses every M4 strap of the macro and blocks no M6 track. Only the
# M5 to M8 stacks cross M6, so each one is held to three cuts, which blocks
# about five M6 tracks at each M8 strap over the macro instead of 26.
define_pdn_grid -name ring_macros -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid ring_macros -layer M5 -width 0.12 -pitch 8.0 -offset 2.0
add_pdn_connect -grid ring_macros -layers {M4 M5}
add_pdn_connect -grid ring_macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 3

# Join the cell-table and FIFO macros the same way
# Their stacks are held to six cuts, because full arrays leave M6 pads too
# narrow for their length (M6.W.2). A FIFO macro draws about 9 mA over 6 um,
# so its straps are wide and close to give it more stacks. At 0.12 um every
# 1.5 um the FIFOs dropped 6%.
define_pdn_grid -name small_macros -voltage_domains CORE -macro \
  -cells {fakeregfile_64x64 fakeregfile_32x46} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid small_macros -layer M5 -width 0.216 -pitch 0.75 -offset 0.3
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
