Runs
====

============================  =============  =========  =======  ==========  ==============  =====  ===============
run                           stage reached  WNS (ps)   TNS      hold (ps)   overflow        DRC    area (um2)
============================  =============  =========  =======  ==========  ==============  =====  ===============
01 slice first placement      placement      +4.2       0        +10.8 ideal none (GR est.)  n/a    3,723       
02 top first placement        placement      +50.3      0        n/a         0.099 (GPL)     n/a    1,105 top cells
03 mutants                    function       n/a        n/a      n/a         n/a             n/a    n/a
04 threshold path             placement      +10.3      0        n/a         none (GR est.)  n/a    3,976       
05 mutants, bridge fix        function       n/a        n/a      n/a         n/a             n/a    n/a
============================  =============  =========  =======  ==========  ==============  =====  ===============

Timing is at SS with 5% derates and 30 ps setup uncertainty. No run has
reached the clock tree or routing yet, so no DRC count exists.
