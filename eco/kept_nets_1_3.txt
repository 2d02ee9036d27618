# Kept net of the patched RTL         Frozen register or clock gate       Pin, where not a register's D
u_regs.phase_prior[0]                 u_regs.phase[0]
u_regs.phase_prior[1]                 u_regs.phase[1]
u_regs.phase_prior[2]                 u_regs.phase[2]
u_regs.hresp_prior                    u_regs.hresp_q
u_regs.hreadyout_prior                u_regs.hreadyout_q
u_regs.hrdata_prior[0]                u_regs.hrdata_q[0]
u_regs.hrdata_prior[1]                u_regs.hrdata_q[1]
u_regs.hrdata_prior[2]                u_regs.hrdata_q[2]
u_regs.hrdata_prior[3]                u_regs.hrdata_q[3]
u_regs.hrdata_prior[4]                u_regs.hrdata_q[4]
u_regs.hrdata_prior[5]                u_regs.hrdata_q[5]
u_regs.hrdata_prior[6]                u_regs.hrdata_q[6]
u_regs.hrdata_prior[7]                u_regs.hrdata_q[7]
u_regs.hrdata_prior[8]                u_regs.hrdata_q[8]
u_regs.hrdata_prior[9]                u_regs.hrdata_q[9]
u_regs.hrdata_prior[10]               u_regs.hrdata_q[10]
u_regs.hrdata_prior[11]               u_regs.hrdata_q[11]
u_regs.hrdata_prior[12]               u_regs.hrdata_q[12]
u_regs.hrdata_prior[13]               u_regs.hrdata_q[13]
u_regs.hrdata_prior[14]               u_regs.hrdata_q[14]
u_regs.hrdata_prior[15]               u_regs.hrdata_q[15]
u_regs.hrdata_prior[16]               u_regs.hrdata_q[16]
u_regs.hrdata_prior[17]               u_regs.hrdata_q[17]
u_regs.hrdata_prior[18]               u_regs.hrdata_q[18]
u_regs.hrdata_prior[19]               u_regs.hrdata_q[19]
u_regs.hrdata_prior[20]               u_regs.hrdata_q[20]
u_regs.hrdata_prior[21]               u_regs.hrdata_q[21]
u_regs.hrdata_prior[22]               u_regs.hrdata_q[22]
u_regs.hrdata_prior[23]               u_regs.hrdata_q[23]
u_regs.hrdata_prior[24]               u_regs.hrdata_q[24]
u_regs.hrdata_prior[25]               u_regs.hrdata_q[25]
u_regs.hrdata_prior[26]               u_regs.hrdata_q[26]
u_regs.hrdata_prior[27]               u_regs.hrdata_q[27]
u_regs.hrdata_prior[28]               u_regs.hrdata_q[28]
u_regs.hrdata_prior[29]               u_regs.hrdata_q[29]
u_regs.hrdata_prior[30]               u_regs.hrdata_q[30]
u_regs.hrdata_prior[31]               u_regs.hrdata_q[31]
u_regs.hrdata_enable_prior            u_regs.u_rdata_gate.g_x1.u_cell     ENA
