# Bench runs of the ECO revision, added to the base revision's runs
+test=ecn_lanes +seed=21
+test=ecn_limit +seed=22
+test=ecn_ends +seed=23
+test=ecn_write +seed=24
+test=ecn_write +seed=25
