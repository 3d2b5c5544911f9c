# The decision-point chip's sign-off bench, twelve runs of eco/decision/runs.txt. The bench
# takes twelve runs at most, so reassign, assign, filter and lag_zero run in make
# decision-sim alone: the ECO changes none of their logic, rejoin covers a commit around the
# decision, and at DESKEW_LAG 0 the old and new decision points coincide.
+test=workload
+test=colocated
+test=resets
+test=spi
+test=frame
+test=strobe
+test=drc
+test=modes
+test=history
+test=far
+test=lag_max
+test=rejoin
