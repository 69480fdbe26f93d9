P clk INPUT clk
P a INPUT a
P b INPUT b
P y OUTPUT y_port
C gate XOR2xp5_ASAP7_75t_R
T A INPUT a
T B INPUT b
T Y OUTPUT x_ab
C r0 DFFHQNx1_ASAP7_75t_R
T CLK INPUT clk
T D INPUT x_ab
T QN OUTPUT r0_qn
C r1 DFFHQNx1_ASAP7_75t_R
T CLK INPUT clk
T D INPUT a
T QN OUTPUT r1_qn
C out INVx1_ASAP7_75t_R
T A INPUT r0_qn
T Y OUTPUT y_port
