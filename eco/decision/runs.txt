# Bench runs of the decision-point chip, one plusargs entry a line
+test=workload
+test=colocated
+test=resets
+test=spi
+test=frame
+test=strobe
+test=reassign
+test=drc
+test=modes
+test=assign
+test=history
+test=filter
+test=far
+test=lag_zero
+test=lag_max
+test=rejoin
