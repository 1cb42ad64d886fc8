# REVISION READ PATH
# The code reaches core_rdata[7:0] when the core executes a read of 0x05:
# state EXECUTE (state[1:0] = 01), no write (bank_we holds the access's write
# flag) and access_addr = 0000_0101. In every other cycle each bit's data pin
# sees the data that it had before.
#
# Each gate becomes a free spare of its kind. An input named @GATE is that
# gate's output net, D:REG the net on register REG's data pin before the
# change, and tie:0 or tie:1 the low or high output of the spare's own group
# tie. A gate that drives D:REG takes over that register's data pin. Gates of
# one cluster come from one spare group.
#
# gate      kind   cluster  drives                   inputs
addr76      nor2   -        -                        A=u_regs.access_addr[7] B=u_regs.access_addr[6]
addr54      nor2   -        -                        A=u_regs.access_addr[5] B=u_regs.access_addr[4]
addr31      nor2   -        -                        A=u_regs.access_addr[3] B=u_regs.access_addr[1]
read        nor2   -        -                        A=u_regs.state[1] B=u_regs.bank_we
addr20      nand2  -        -                        A=u_regs.access_addr[2] B=u_regs.access_addr[0]
execute     inv    -        -                        A=u_regs.state[0]
upper       nand2  -        -                        A=@addr76 B=@addr54
lower       nand2  -        -                        A=@addr31 B=@read
step        nor2   -        -                        A=@addr20 B=@execute
zeros       nor2   -        -                        A=@upper B=@lower
select      nand2  -        -                        A=@zeros B=@step
drive       buf    -        -                        A=@select
enable      inv    -        -                        A=@select

# CODE BITS
# Code 0x12. Each bit is old | (read of 0x05 & code), which is exact because
# the old data is 0 in that cycle. The old data arrives late, so each bit's
# cells sit in the spare group nearest its driver, the bits with the least
# slack first (they are chosen from the end of this file). Two multiplexers,
# two NOR pairs and two NAND pairs fit in the two groups beside the registers.
# Bits 6 and 7 reach a multiplexer further off through a buffer. A NOR pair's
# tie holds the code inverted.
relay7      buf    relay7   -                        A=D:u_regs.core_rdata[7]
bit7        mux2   -        D:u_regs.core_rdata[7]   A0=tie:0 A1=@relay7 S=@drive
relay6      buf    relay6   -                        A=D:u_regs.core_rdata[6]
bit6        mux2   -        D:u_regs.core_rdata[6]   A0=tie:0 A1=@relay6 S=@drive
data2       inv    pair2    -                        A=D:u_regs.core_rdata[2]
code2       nand2  pair2    -                        A=@enable B=tie:0
bit2        nand2  pair2    D:u_regs.core_rdata[2]   A=@data2 B=@code2
code5       nor2   pair5    -                        A=@drive B=tie:1
keep5       nor2   pair5    -                        A=D:u_regs.core_rdata[5] B=@code5
bit5        inv    pair5    D:u_regs.core_rdata[5]   A=@keep5
data3       inv    pair3    -                        A=D:u_regs.core_rdata[3]
code3       nand2  pair3    -                        A=@enable B=tie:0
bit3        nand2  pair3    D:u_regs.core_rdata[3]   A=@data3 B=@code3
code4       nor2   pair4    -                        A=@drive B=tie:0
keep4       nor2   pair4    -                        A=D:u_regs.core_rdata[4] B=@code4
bit4        inv    pair4    D:u_regs.core_rdata[4]   A=@keep4
bit1        mux2   bit1     D:u_regs.core_rdata[1]   A0=tie:1 A1=D:u_regs.core_rdata[1] S=@drive
bit0        mux2   bit0     D:u_regs.core_rdata[0]   A0=tie:0 A1=D:u_regs.core_rdata[0] S=@drive
