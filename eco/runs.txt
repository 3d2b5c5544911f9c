# Bench runs of the changed chip, one plusargs entry a line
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
