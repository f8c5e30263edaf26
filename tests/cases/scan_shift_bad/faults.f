+flip_expected=3:1500
+swap_chains=12:13
