+test=x_reset
+reset_cycles=0
