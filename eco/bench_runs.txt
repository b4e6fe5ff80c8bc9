# Bench runs of the ECO revision, at most 12. The base revision's runs stay, but for the random
# seed 13. The ecn run holds the ECN cases as phases in sequence, each after a main reset: lanes,
# limit, ends, bounds, write, distances, depth7 and slots. A new case goes into that run as a
# phase of its own.
+test=workload +seed=1
+test=latency +seed=2
+test=losses +seed=3
+test=distances +seed=4
+test=credits +seed=5
+test=registers +seed=6
+test=reset_main +seed=7
+test=reset_reg +seed=8
+test=reset_both +seed=9 +verilator+rand+reset+2 +verilator+seed+9
+test=random +seed=11
+test=random +seed=12
+test=ecn +seed=21
