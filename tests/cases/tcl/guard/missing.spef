*SPEF "ieee 1481-1999"
*DESIGN "guard_case"
*DATE "10:30:00 Monday January 5, 2026"
*VENDOR "The OpenROAD Project"
*PROGRAM "OpenROAD"
*VERSION "26Q2"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1.12 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 clk
*2 n1
*3 n2
*4 rx\[2\]
*5 tx[5]
*6 u1
*7 u2
*8 u3
*9 u4

*PORTS
clk I
tx[5] O

*D_NET *1 0.00143
*CONN
*P clk I *C 1.000000 20.000000
*I *6:CLK I *C 10.500000 12.000000 *D sg13g2_dfrbpq_1
*I *7:CLK I *C 30.500000 12.000000 *D sg13g2_dfrbpq_1
*N *1:3 *C 10.000000 20.000000
*N *1:4 *C 30.000000 20.000000
*CAP
1 clk 0.0001
2 *1:3 0.0004
3 *1:4 0.0004
4 *6:CLK 0.0002
5 *7:CLK 0.0002
6 *1:3 *2:5 0.00005
7 *1:3 *3:2 0.00008
*RES
1 clk *1:3 20.0
2 *1:3 *1:4 40.0
3 *1:3 *6:CLK 10.0
4 *1:4 *7:CLK 10.0
*END

*D_NET *3 0.00086
*CONN
*I *7:Q O *C 32.000000 12.500000 *D sg13g2_dfrbpq_1
*I *8:B I *C 41.500000 8.000000 *D sg13g2_nand2_1
*N *3:2 *C 41.000000 18.500000
*CAP
1 *7:Q 0.0001
2 *3:2 0.0005
3 *8:B 0.0001
4 *3:2 *2:6 0.00008
5 *1:3 *3:2 0.00008
*RES
1 *7:Q *3:2 30.0
2 *3:2 *8:B 12.0
*END

*D_NET *4 0.0009
*CONN
*I *9:Y O *C 44.000000 8.500000 *D sg13g2_inv_1
*I *6:D I *C 9.000000 12.200000 *D sg13g2_dfrbpq_1
*N *4:3 *C 44.000000 4.000000
*N *4:4 *C 9.000000 4.000000
*CAP
1 *9:Y 0.0001
2 *4:3 0.0003
3 *4:4 0.0003
4 *6:D 0.0002
*RES
1 *9:Y *4:3 8.0
2 *4:3 *4:4 60.0
3 *4:4 *6:D 14.0
*END

*D_NET *5 0.0007
*CONN
*P tx[5] O *C 50.000000 2.000000
*I *8:Y O *C 41.000000 8.500000 *D sg13g2_nand2_1
*N *5:2 *C 41.000000 2.000000
*CAP
1 tx[5] 0.0001
2 *5:2 0.0004
3 *8:Y 0.0002
*RES
1 *8:Y *5:2 11.0
2 *5:2 tx[5] 16.0
*END
