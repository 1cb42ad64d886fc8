# REVISION READ PATH
# The code reaches core_rdata[7:0] when the core executes a read of 0x05:
# state EXECUTE (state[1:0] = 01), no write (bank_we holds the access's write
# flag) and access_addr = 0000_0101. In every other cycle each bit's data pin
# sees the data that it had before.
#
# Each gate becomes a free spare of its kind, chosen from the end of this file
# back. An input named @GATE is that gate's output net, D:REG, SCD:REG or
# SCE:REG the net on that pin of register REG before the change, and tie:0 or
# tie:1 the low or high output of the spare's own group tie. A gate that
# drives such a pin takes it over (several pins are separated by commas).
# Gates of one cluster come from one spare group.
#
# gate      kind   cluster  drives                   inputs

# SCAN PATH BITS
# Bits 2 to 4 have an o21ai_0 on their data pin, which cannot drive the 50 um
# to the nearest spare within the slew limit. They take the code through the
# scan multiplexer of their register instead: its enable is scan_en or the
# read of 0x05, and its scan data the chain while scan_en is high and the
# code otherwise. The data path stays as it was.
chain2      mux2   -        SCD:u_regs.core_rdata[2] A0=tie:0 A1=SCD:u_regs.core_rdata[2] S=SCE:u_regs.core_rdata[2]
chain3      mux2   -        SCD:u_regs.core_rdata[3] A0=tie:0 A1=SCD:u_regs.core_rdata[3] S=SCE:u_regs.core_rdata[3]
chain4      mux2   -        SCD:u_regs.core_rdata[4] A0=tie:1 A1=SCD:u_regs.core_rdata[4] S=SCE:u_regs.core_rdata[4]
scan_off    nor2   scan     -                        A=SCE:u_regs.core_rdata[3] B=@enable_drive
scan        inv    scan     SCE:u_regs.core_rdata[2],SCE:u_regs.core_rdata[3],SCE:u_regs.core_rdata[4] A=@scan_off

# ADDRESS
# A spare group holds two NOR2, two NAND2, two inverters and one 2:1
# multiplexer for logic, so the match is split between the group nearest the
# address registers and the one nearest the state registers. A multiplexer
# with a tie on A0 serves as an AND gate.
upper76     nor2   address  -                        A=u_regs.access_addr[7] B=u_regs.access_addr[6]
upper54     nor2   address  -                        A=u_regs.access_addr[5] B=u_regs.access_addr[4]
upper       nand2  address  -                        A=@upper76 B=@upper54
ones        nand2  address  -                        A=u_regs.access_addr[2] B=u_regs.access_addr[0]
zero3       inv    address  -                        A=u_regs.access_addr[3]
zero1       inv    address  -                        A=u_regs.access_addr[1]
zeros       mux2   address  -                        A0=tie:0 A1=@zero3 S=@zero1

# STATE AND MATCH
# select is low in the execute cycle of a read of 0x05, and enable high.
read        nor2   state    -                        A=u_regs.state[1] B=u_regs.bank_we
match       nor2   state    -                        A=@upper B=@ones
partial     nand2  state    -                        A=@match B=@zeros
execute     nand2  state    -                        A=@read B=u_regs.state[0]
select      mux2   state    -                        A0=@partial A1=tie:1 S=@execute
drive       buf    state    -                        A=@select
enable      inv    state    -                        A=@select
enable_drive buf   state    -                        A=@enable

# DATA PATH BITS
# Code 0x12. Each of these bits is old | (read of 0x05 & code), which is
# exact because the old data is 0 in that cycle. The old data arrives late
# from small gates, so each bit's cells sit in the spare group nearest its
# driver, the bit with the least slack first. A NOR pair's tie holds the
# code inverted.
data7       inv    pair7    -                        A=D:u_regs.core_rdata[7]
code7       nand2  pair7    -                        A=@enable_drive B=tie:0
bit7        nand2  pair7    D:u_regs.core_rdata[7]   A=@data7 B=@code7
code6       nor2   pair6    -                        A=@drive B=tie:1
keep6       nor2   pair6    -                        A=D:u_regs.core_rdata[6] B=@code6
bit6        inv    pair6    D:u_regs.core_rdata[6]   A=@keep6
data5       inv    pair5    -                        A=D:u_regs.core_rdata[5]
code5       nand2  pair5    -                        A=@enable_drive B=tie:0
bit5        nand2  pair5    D:u_regs.core_rdata[5]   A=@data5 B=@code5
bit1        mux2   bit1     D:u_regs.core_rdata[1]   A0=tie:1 A1=D:u_regs.core_rdata[1] S=@drive
bit0        mux2   bit0     D:u_regs.core_rdata[0]   A0=tie:0 A1=D:u_regs.core_rdata[0] S=@drive
