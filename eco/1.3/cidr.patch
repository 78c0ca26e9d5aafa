# ============================================================================
# cidr.patch  Release 1.3 top patch, PARAMS.REVISION of 0x13
# ============================================================================

# A read of PARAMS in the first data phase cycle loads ahb_hrdata
define RESET_N  = Q(rst_unit_n[15])
define ACCESS   = EQ(u_regs.state, 3, 2)
define GLOBAL   = ~Q(u_regs.capture_word[3]) & ~Q(u_regs.capture_word[4]) & ~Q(u_regs.capture_word[5]) & ~Q(u_regs.capture_word[6]) & ~Q(u_regs.capture_word[7]) & ~Q(u_regs.capture_word[8]) & ~Q(u_regs.capture_word[9]) & ~Q(u_regs.capture_word[10]) & ~Q(u_regs.capture_word[11]) & ~Q(u_regs.capture_word[12]) & ~Q(u_regs.capture_word[13])
define PARAMS   = Q(u_regs.capture_word[0]) & Q(u_regs.capture_word[1]) & Q(u_regs.capture_word[2])
define READ     = ~Q(u_regs.capture_write)
define LOAD     = RESET_N & ACCESS & GLOBAL & READ & PARAMS

# Nets of the layout
signal global_read_n  = ~(RESET_N & ACCESS & GLOBAL & READ)
signal word0_n        = ~Q(u_regs.capture_word[0])
signal word1_n        = ~Q(u_regs.capture_word[1])
signal word2_n        = ~Q(u_regs.capture_word[2])
tap    data16         u_regs.ahb_hrdata[16]
tap    data17         u_regs.ahb_hrdata[17]
tap    data20         u_regs.ahb_hrdata[20]

# REVISION bits 16, 17 and 20 are set on a load of PARAMS
gate params_low       NOR2  A=global_read_n B=word0_n
gate params_high      NOR2  A=word1_n B=word2_n
gate revision16       AO22  A1=data16 A2=data16 B1=params_low B2=params_high
gate revision17       AO22  A1=data17 A2=data17 B1=params_low B2=params_high
gate revision20       AO22  A1=data20 A2=data20 B1=params_low B2=params_high
rewire u_regs.ahb_hrdata[16] D revision16
rewire u_regs.ahb_hrdata[17] D revision17
rewire u_regs.ahb_hrdata[20] D revision20

# Next states after the patch
expect u_regs.ahb_hrdata[16] = OLD | LOAD
expect u_regs.ahb_hrdata[17] = OLD | LOAD
expect u_regs.ahb_hrdata[20] = OLD | LOAD
