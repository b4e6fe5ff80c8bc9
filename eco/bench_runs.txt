# Bench runs of the ECO revision. The bench check takes at most 12, so the four ECN runs take
# the places of reset_main, reset_reg and two random seeds, which reset_both and random cover.
+test=workload +seed=1
+test=latency +seed=2
+test=losses +seed=3
+test=distances +seed=4
+test=credits +seed=5
+test=registers +seed=6
+test=reset_both +seed=9 +verilator+rand+reset+2 +verilator+seed+9
+test=random +seed=11
+test=ecn_lanes +seed=21
+test=ecn_limit +seed=22
+test=ecn_ends +seed=23
+test=ecn_write +seed=24
