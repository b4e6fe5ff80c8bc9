Runs
====

============================  =============  =========  =======  ===========  ==============  =====  ===============
run                           stage reached  WNS (ps)   TNS      hold (ps)    overflow        DRC    area (um2)
============================  =============  =========  =======  ===========  ==============  =====  ===============
01 slice first placement      placement      +4.2       0        +10.8 ideal  none (GR est.)  n/a    3,723       
02 top first placement        placement      +50.3      0        n/a          0.099 (GPL)     n/a    1,105 top cells
03 mutants                    function       n/a        n/a      n/a          n/a             n/a    n/a
04 threshold path             placement      +10.3      0        n/a          none (GR est.)  n/a    3,976       
05 mutants, bridge fix        function       n/a        n/a      n/a          n/a             n/a    n/a
06 slice first route          sign-off       +3.8       0        +10.4        none            150    4,138       
07 top first route            sign-off       +32.3      0        +8.9         none            0      1,918 top cells
08 slice sign-off             sign-off PASS  +1.5       0        +12.0        none            0      4,136       
09 top sign-off               sign-off open  +41.8      0        +9.3         none            0      1,904 top cells
10 top drop                   sign-off part  +40.5      0        +9.9         none            0      1,928 top cells
11 slice closure              sign-off part  +24.8      0        +16.0        none            0      4,117       
12 ECO first runs             route          -32.3      -169.2   n/a          none            30     n/a
13 release, base slice        sign-off PASS  +24.8      0        +16.0        none            0      4,117       
13 release, base top          sign-off PASS  +77.0      0        +10.7        none            0      1,926 top cells
13 release, ECO slice         sign-off fail  -72.9      -1042    +12.1        none            33     4,266       
13 release, ECO top           sign-off fail  +76.2      0        +6.2         none            0      1,926 top cells
14 ECO bench, mutants         function       n/a        n/a      n/a          n/a             n/a    n/a
15a ECO placement estimates   route (flow)   -44.2      -190.2   +11.0        none            0      n/a
15b ECO two-step repair       route (flow)   -105.7     -336.5   +10.0        none            0      n/a
16 release, base slice        sign-off PASS  +24.8      0        +16.0        none            0      4,117
16 release, base top          sign-off PASS  +77.0      0        +10.7        none            0      1,926 top cells
16 release, ECO slice         sign-off fail  +9.1       0        +11.3        none            0      4,219
16 release, ECO top           sign-off fail  +77.0      0        +5.4         none            0      1,926 top cells
17 ECO slice, release fixes   route (flow)   n/a        n/a      n/a          none            83+    n/a
18 ECO bench, slots phase     function       n/a        n/a      n/a          n/a             n/a    n/a
19a ECO slice, base locked    route (flow)   -103.9     n/a      n/a          none            143    n/a
19b ECO slice, last fixes     sign-off open  +17.0      0        +11.7        none            0      4,224
19b ECO top                   sign-off open  +77.0      0        +5.2         none            0      1,926 top cells
20 release, base slice        sign-off PASS  +24.8      0        +16.0        none            0      4,117
20 release, base top          sign-off PASS  +77.0      0        +10.7        none            0      1,926 top cells
20 release, ECO slice         sign-off fail  +17.0      0        +11.7        none            0      4,224
20 release, ECO top           sign-off fail  +77.0      0        +5.2         none            0      1,926 top cells
21 base slice with spares     sign-off part  +20.5      0        +10.4        none            0      4,358
21 ECO slice on spares        sign-off part  +20.0      0        +11.9        none            0      4,363
22 release, base slice        sign-off PASS  +20.5      0        +10.4        none            0      4,358
22 release, base top          sign-off PASS  +25.9      0        +7.1         none            0      1,861 top cells
22 release, ECO slice         sign-off PASS  +20.0      0        +11.9        none            0      4,363
22 release, ECO top           sign-off PASS  +25.9      0        +7.1         none            0      1,861 top cells
23 metal-only ECO slice       sign-off part  +20.4      0        +10.6        none            0      4,381
24 release, base slice        sign-off PASS  +20.4      0        +10.4        none            0      4,381
24 release, base top          sign-off PASS  +72.7      0        +2.6         none            0      1,942 top cells
24 release, ECO slice         sign-off PASS  +20.1      0        +10.6        none            0      4,381
24 release, ECO top           sign-off PASS  +73.8      0        +2.2         none            0      1,942 top cells
25a fast slice, no skew       route (flow)   -16.5      n/a      +4.9 (tree)  none            n/a    4,237
25b fast slice, rttvar late   sign-off fail  +14.9      0        +10.7        none            0      4,383
25b fast top, view's tree     route (flow)   -21.1      n/a      n/a          none            n/a    1,637 top cells
25c fast top, mean insertion  sign-off fail  +4.3       0        +7.8         none            0      1,922 top cells
26 release, base slice        sign-off PASS  +20.4      0        +10.4        none            0      4,381
26 release, base top          sign-off PASS  +72.7      0        +2.6         none            0      1,942 top cells
26 release, ECO slice         sign-off PASS  +20.1      0        +10.6        none            0      4,381
26 release, ECO top           sign-off PASS  +73.8      0        +2.2         none            0      1,942 top cells
26 release, fast slice        sign-off fail  +14.9      0        +10.7        none            0      4,383
26 release, fast top          sign-off fail  +4.3       0        +7.8         none            0      1,922 top cells
27a base slice, first layout  sign-off fail  +8.9 flow  0        +10.4 flow   none            0      4,389
27b ECO slice, old budget     route (flow)   -215.2     -2052.2  +11.5        none            0      n/a
27c ECO slice, base's times   route (flow)   -24.5      n/a      +11.4        none            0      n/a
27d base slice, 254 twins     sign-off PASS  +17.7      0        +10.3        none            0      4,379
27d ECO slice                 sign-off PASS  +17.1      0        +10.2        none            0      4,379
27d base top                  sign-off part  +62.9      0        +8.8         none            0      1,945 top cells
28 release, base slice        sign-off PASS  +17.7      0        +10.3        none            0      4,379
28 release, base top          sign-off PASS  +62.9      0        +8.8         none            0      1,945 top cells
28 release, ECO slice         sign-off PASS  +17.1      0        +10.2        none            0      4,379
28 release, ECO top           sign-off PASS  +63.0      0        +8.8         none            0      1,945 top cells
28 release, fast slice        sign-off fail  +12.8      0        +11.3        none            0      4,524
28 release, fast top          route (flow)   -20.4      n/a      n/a          none            n/a    n/a
29 register reset sweeps      function       n/a        n/a      n/a          n/a             n/a    n/a
30 release, base slice        sign-off PASS  +17.7      0        +10.3        none            0      4,379
30 release, base top          sign-off PASS  +62.9      0        +8.8         none            0      1,945 top cells
30 release, ECO slice         sign-off PASS  +17.1      0        +10.2        none            0      4,379
30 release, ECO top           sign-off PASS  +63.0      0        +8.8         none            0      1,945 top cells
30 release, fast slice        sign-off fail  +12.8      0        +11.3        none            0      4,524
30 release, fast top          route (flow)   -20.4      n/a      n/a          none            n/a    n/a
============================  =============  =========  =======  ===========  ==============  =====  ===============

Timing is at SS with 5% derates and 30 ps setup uncertainty; hold is the
worse of SS and FF. DRC is the router's violation count from sign-off's
checker.
