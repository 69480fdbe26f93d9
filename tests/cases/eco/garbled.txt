P clk INPUT clk
P a INPUT a
P b INPUT b
P y OUTPUT y_port
C gate
T A INPUT a
T Y OUTPUT a_buffered
C gate AND2x2_ASAP7_75t_R
T A INPUT a_buffered
T B INPUT b
T Y OUTPUT and_ab
C r0 DFFHQNx1_ASAP7_75t_R
T CLK INPUT clk
T D INPUT and_ab
T QN OUTPUT r0_qn
C out INVx1_ASAP7_75t_R
T A INPUT r0_qn
T Y OUTPUT y_port
