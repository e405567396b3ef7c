Runs
====

All at the slow corner (SS, 0.63 V, 100 C), placement with ideal clocks. No run has a clock tree or routing yet,
so overflow and DRC counts are not available.

==================  =======  =========  ============  ===========  ==============================
run                 level    WNS ps     TNS ps        hold FF ps   cells (placed), utilization
==================  =======  =========  ============  ===========  ==============================
place-partition-01  part     -122.8     -3,438        -0.0         75,855, 63.6%
place-partition-02  part     -34.0      -52           -9.1         (rounds of RTL work)
place-partition-03  part     -77.0      -1,328        -9.8         83,890, 66.6%
place-partition-04  part     -10.5      -26           -0.6         86,052, 64.2%
place-engine-01     top      -1,194.3   n/a           n/a          reset bypass and loose stages
place-engine-02     top      -438.5     -340,715      -1.6         fenced stages
place-engine-03     top      -284.8     -78,071       -0.7         60.1%
place-engine-04     top      -451.9     -186,737      -1.5         64,838, 64.2%
place-engine-05     top      -216.0     -76,500       -3.4         63.3%
place-engine-06     top      -298.5     -66,395       -2.8         (rounds of RTL work)
place-engine-07     top      -203.8     -20,853       0.0          64.8%
place-engine-08     top      -61.4      -6,019        0.0          64,767, 64.8%
==================  =======  =========  ============  ===========  ==============================
