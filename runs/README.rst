Runs
====

One row for each run that decided something. Slack is the worst over the modes at the slow
corner for setup and over the slow and fast corners for hold, in ns; overflow is the global
router's count of tracks short after its last pass; DRC counts the router's violations after
detailed routing; area is the standard-cell area of the routed core without fill: 0.568 mm2 in the whole
sign-off run and 0.562 mm2 in the last one.

=====================  ===========  =========  ==========  ==========  ==========  =====  ==========  ================
Run                    RTL          Stage      WNS         TNS         Hold        Over.  DRC         Record
=====================  ===========  =========  ==========  ==========  ==========  =====  ==========  ================
first placement        e5accff      placed     -0.023      -0.023      -0.70 [1]   n/r    n/r         (none)
first route            8799b6a      routed     +0.315      0           -0.057 [2]  8472   0           first_signoff
power, gating rounds   8799b6a      synth      n/a         n/a         n/a         n/a    n/a         power_gating
clock tree trials      5c01768      cts/route  +0.459      0           +0.047      n/r    0           clock_tree
finishing              fe71c02      GDS        +0.313      0           +0.042      n/r    0           finishing
whole sign-off         b3398f4      GDS        +0.315      0           +0.020      n/r    0           final_signoff
groups sign-off        5f50153      GDS        +0.315      0           +0.016      n/r    0           final_signoff
=====================  ===========  =========  ==========  ==========  ==========  =====  ==========  ================

[1] before hold repair, at the SRAM input pins. [2] at sign-off, mosi into the SPI shift
register, fast corner. n/r: not recorded for that run.

The figures of the whole sign-off runs are in ``signoff.csv`` once a run is recorded, and
excerpts of their reports are in the records.
