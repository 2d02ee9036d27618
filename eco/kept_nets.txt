# Kept net of the patched RTL         Frozen register whose next state it is
u_rank.scrub_data_next                u_rank.scrub_data_q
u_regs.phase_base[0]                  u_regs.phase[0]
u_regs.phase_base[1]                  u_regs.phase[1]
u_regs.phase_base[2]                  u_regs.phase[2]
u_regs.hresp_base                     u_regs.hresp_q
u_regs.target_base                    u_regs.access_target[1]
u_core_access.finish_data[0]          u_core_access.read_data[0]
u_core_access.finish_data[1]          u_core_access.read_data[1]
u_core_access.finish_data[2]          u_core_access.read_data[2]
u_core_access.finish_data[3]          u_core_access.read_data[3]
u_core_access.finish_data[4]          u_core_access.read_data[4]
u_core_access.finish_data[5]          u_core_access.read_data[5]
u_core_access.finish_data[6]          u_core_access.read_data[6]
u_core_access.finish_data[7]          u_core_access.read_data[7]
u_core_access.finish_data[8]          u_core_access.read_data[8]
u_core_access.finish_data[9]          u_core_access.read_data[9]
u_core_access.finish_data[10]         u_core_access.read_data[10]
u_core_access.finish_data[11]         u_core_access.read_data[11]
u_core_access.finish_data[12]         u_core_access.read_data[12]
u_core_access.finish_data[13]         u_core_access.read_data[13]
u_core_access.finish_data[14]         u_core_access.read_data[14]
u_core_access.finish_data[15]         u_core_access.read_data[15]
u_core_access.finish_data[16]         u_core_access.read_data[16]
u_core_access.finish_data[17]         u_core_access.read_data[17]
