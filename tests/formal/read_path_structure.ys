# Structure of the read path in the whole design

# Map memories to registers and every cell to single bits, so that each
# cone follows exactly the bits that a change can reach
memory -nordff
opt_clean
splitcells
splitnets -ports
techmap
opt_clean
splitnets -ports

# Start at the read enable pin of register file 1
select -set ren c:u_read_buffer.g_macro?1?.u_regfile.u_macro %x:+[ren_in] c:u_read_buffer.g_macro?1?.u_regfile.u_macro %d
select -assert-count 1 @ren
select -set cone @ren %co*

# Reach only word 1 of the read data at the ports
select -assert-count 64 @cone o:* %i
select -assert-count 64 @cone o:fab_rdat_data* %i

# Pass only through the read-data buffer, the read return and the fabric
# port, and the nets that join them
select -assert-none @cone w:* %i w:$* %d w:u_read_buffer.* w:u_agent_core.u_read_return.* w:u_agent_core.u_fabric_port.* w:u_agent_core.rdbuf_rdata* w:u_agent_core.rdat_push_data* w:u_agent_core.fab_rdat_data* w:rdbuf_rdata* w:fab_rdat_data* %u %u %u %u %u %u %u %d
