# ============================================================================
# cidr_host.patch  Release 1.3 partition patch, DED_LOG clear and overrun
# ============================================================================

# Register bus terms
define WRITE0   = Q(u_regs.request) & Q(u_regs.write) & EQ(u_regs.address, 8, 0x2A)
define WRITE1   = Q(u_regs.request) & Q(u_regs.write) & EQ(u_regs.address, 8, 0x2B)
define READ0    = P(rst_n) & ~Q(u_regs.write) & EQ(u_regs.address, 8, 0x2A)
define READ1    = P(rst_n) & ~Q(u_regs.write) & EQ(u_regs.address, 8, 0x2B)
define DROP0    = Q(u_rsp0.double_error)
define DROP1    = Q(u_rsp1.double_error)
define VALID0   = Q(u_regs.ded_valid[0])
define VALID1   = Q(u_regs.ded_valid[1])

# Nets of the layout
signal rst_high     = P(rst_n)
signal bus_write_n  = ~(Q(u_regs.request) & Q(u_regs.write))
signal log0_addr_n  = ~EQ(u_regs.address, 8, 0x2A)
signal log1_addr_n  = ~EQ(u_regs.address, 8, 0x2B)
signal log0_read_n  = ~READ0
signal log1_read_n  = ~READ1
signal drop0_n      = ~DROP0
signal drop1_n      = ~DROP1
signal valid0_n     = ~VALID0
signal valid1_n     = ~VALID1
signal log1_tag9_n  = ~(READ1 & VALID1)

# Half 0: clear, hold of VALID, and OVERRUN
gate clear0         NOR2  A=bus_write_n B=log0_addr_n
gate keep0          AO22  A1=rst_high A2=bus_write_n B1=rst_high B2=log0_addr_n
gate hold0          NOR2  A=valid0_n B=clear0
gate hold0_n        INV   A=hold0
gate again0         NOR2  A=drop0_n B=valid0_n
gate overrun0_q     INV   A=overrun0_n
gate overrun0_next  AO22  A1=keep0 A2=overrun0_q B1=keep0 B2=again0
register overrun0   D=overrun0_next
rewire u_regs.ded_valid[0] valid0_n hold0_n

# Half 1
gate clear1         NOR2  A=bus_write_n B=log1_addr_n
gate keep1          AO22  A1=rst_high A2=bus_write_n B1=rst_high B2=log1_addr_n
gate hold1          NOR2  A=valid1_n B=clear1
gate hold1_n        INV   A=hold1
gate again1         NOR2  A=drop1_n B=valid1_n
gate overrun1_q     INV   A=overrun1_n
gate overrun1_next  AO22  A1=keep1 A2=overrun1_q B1=keep1 B2=again1
register overrun1   D=overrun1_next
rewire u_regs.ded_valid[1] valid1_n hold1_n

# Read data bit 30, OVERRUN of the log read
gate log0_read      INV   A=log0_read_n
gate log1_read      INV   A=log1_read_n
gate read30         AO22  A1=overrun0_q A2=log0_read B1=overrun1_q B2=log1_read
rewire u_regs.cfg_rdata[30] D read30

# Tag bit 9 of half 1 from its first drop, so that a clear keeps it
gate logged1_set    NAND2 A=drop1_n B=logged1_n
gate logged1_next   AO22  A1=logged1_set A2=rst_high B1=0 B2=0
register logged1    D=logged1_next
gate logged1_q      INV   A=logged1_n
gate tag9_n         NAND2 A=log1_read B=logged1_q
rewire u_regs.cfg_rdata[9] log1_tag9_n tag9_n

# Next states after the patch
expect u_regs.ded_valid[0]  = P(rst_n) & (DROP0 | (VALID0 & ~WRITE0))
expect u_regs.ded_valid[1]  = P(rst_n) & (DROP1 | (VALID1 & ~WRITE1))
expect overrun0             = P(rst_n) & ~WRITE0 & (Q(overrun0) | (DROP0 & VALID0))
expect overrun1             = P(rst_n) & ~WRITE1 & (Q(overrun1) | (DROP1 & VALID1))
expect logged1              = P(rst_n) & (DROP1 | Q(logged1))
expect u_regs.cfg_rdata[30] = (READ0 & Q(overrun0)) | (READ1 & Q(overrun1))
expect u_regs.cfg_rdata[9]  = OLD ^ (READ1 & (VALID1 ^ Q(logged1)))
expect tag9_n               = ~(READ1 & Q(logged1))
