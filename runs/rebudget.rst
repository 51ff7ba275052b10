.. ==========================================================================
.. rebudget.rst : Partition port budgets set from flat timing
.. ==========================================================================

================================================
rebudget Partition port budgets from flat timing
================================================

The first port budgets split each cycle by plan. The candidate bus had
300 ps inside the lane and 150 ps in the top, with the rest in verify, and
beats, seed writes, configuration and reset came from top registers taken
to be at the partition's pins (250 ps). The budgets were set once more from
flat timing of the routed slice, and this record holds that rebudget.

``make check-rebudget`` links the routed netlists of the lane and verify of
run pd06 with the top as rebuilt after pd06 on the current RTL, whose
routed netlist is newer than its synthesis netlist. It reads each level's
SPEF and times the slice flat in func mode with 5% OCV, at SS for setup and
at FF for hold. For each interface of each partition instance it takes the
worst setup path through the boundary pins and splits its arrival between
the levels that it crosses.

1. Decomposition
================

The worst path through each interface is listed below, for the lane
instance with the least slack. Launch is the time from the launching
register's clock pin to the last pin of the launching level, and top is the
time from there to the first pin of the capturing level. Capture runs from
that pin to the register and includes its setup time. Where the top
launches, launch is the top's time up to the net that enters the partition,
and top is that net. The clock arrivals
count from the slice's clock pin, late at the launch and early at the
capture. The slack is the cycle plus the capture clock, less every other
column but CRPR, which is added back. All figures are in ps.

================  =========  =========  =======  =======  ======  ========  ========  =====  =====  ======
Interface         From       To         Clk in   Launch   Top     Capture   Clk out   Unc.   CRPR   Slack
================  =========  =========  =======  =======  ======  ========  ========  =====  =====  ======
Candidates        u_lane2    u_verify   397.5    142.4    2.7     329.7     329.5     27.0   5.2    344.5
``cand_ready``    u_verify   u_lane3    391.4    183.8    2.1     296.4     340.0     27.0   5.2    353.5
``beat_valid``    top        u_lane2    406.7    319.6    4.2     332.7     337.7     27.0   5.2    161.9
``beat_data``     top        u_lane3    403.4    494.9    2.8     156.9     331.0     27.0   5.2    160.2
``seed_*``        top        u_lane2    408.6    255.1    1.5     251.1     334.4     27.0   15.0   315.1
``cfg_enable``    top        u_lane2    399.5    307.2    4.6     418.2     326.2     27.0   15.0   93.6
``rst_n``         top        u_lane2    410.8    213.7    2.0     452.8     335.0     27.0   15.0   152.8
``beat_ready``    u_lane3    top        394.2    233.8    0.3     526.6     350.5     27.0   5.2    82.8
``stat_*``        u_lane0    top        402.0    225.0    2.2     498.2     348.5     27.0   5.2    108.4
``res_*``         u_verify   top        387.7    172.6    0.2     494.4     340.4     27.0   5.2    172.7
``res_ready``     top        u_verify   409.7    159.7    0.3     348.1     337.2     27.0   5.2    306.6
``cfg_*``         top        u_verify   408.7    120.4    0.3     549.3     327.3     27.0   5.2    135.9
``rst_n``         top        u_verify   409.4    162.1    3.2     497.6     337.2     27.0   5.2    152.1
``stat_*``        u_verify   top        387.8    237.6    0.3     136.5     349.8     27.0   5.2    474.9
================  =========  =========  =======  =======  ======  ========  ========  =====  =====  ======

2. Rule
=======

Every port budget counts from the partition's mean clock arrival. The cycle
of a path is shared between the levels it crosses: the launching level, the
top and the capturing level, or the top and one partition. A partition's
part is its time between its mean clock arrival and the port, plus the
27 ps setup uncertainty that its own analysis adds, with no credit for
clock pessimism removal. For an input it runs to the register's setup,
including the capture clock. The top's part is the rest of the cycle that
the path uses, which holds the wire, the top's cells, the skew between the
levels and the flat path's uncertainty.

Each part is taken at its worst over the four lanes and over every bit of
the interface, because the worst path need not pass a level's longest bit.
What is left of the 909 ps cycle (the pool) is shared equally between the
levels. A port delay is the cycle less the partition's share, rounded up to
10 ps, so that the rounding goes to the top. The clock period and the
uncertainties are locked limits and stay as they are, as do the hold
budgets (0 ps) and the scan ports (450 ps). Every delay must lie between 0
and the cycle.

3. Port budgets
===============

The port budgets before and after the rebudget are listed below. Measured
is the partition's worst part and Top the top's, both by the rule above.
Keeps is the time the partition keeps of the cycle under the new delay.

==========  ========================  =====  ======  =====  ========  =====  =====  =====
Partition   Ports                     Dir.   Before  After  Measured  Top    Pool   Keeps
==========  ========================  =====  ======  =====  ========  =====  =====  =====
asf_lane    ``cand_valid``,           out    609     610    229.8     72.8   216.2  299
            ``cand_data``
asf_lane    ``cand_ready``            in     450     440    405.1     24.9   221.3  469
asf_lane    ``beat_valid``            in     250     460    389.7     395.5  123.8  449
asf_lane    ``beat_data``             in     250     590    312.3     566.2  30.6   319
asf_lane    ``seed_*``                in     250     480    305.8     349.3  253.9  429
asf_lane    ``cfg_enable``            in     250     410    484.6     376.2  48.1   499
asf_lane    ``rst_n``                 in     250     320    570.1     291.4  47.5   589
asf_lane    ``beat_ready``            out    450     590    299.4     568.8  40.8   319
asf_lane    ``stat_*``                out    450     600    287.8     562.6  58.6   309
asf_verify  ``candN_valid``,          in     450     450    390.2     72.8   216.2  459
            ``candN_data``
asf_verify  ``candN_ready``           out    609     580    257.7     24.9   221.3  329
asf_verify  ``res_valid``,            out    609     590    273.1     539.0  97.0   319
            ``res_data``
asf_verify  ``res_ready``             in     450     380    400.9     233.7  274.4  529
asf_verify  ``cfg_*``                 in     250     260    612.0     210.0  87.0   649
asf_verify  ``rst_n``                 in     250     300    550.4     238.7  119.9  609
asf_verify  ``stat_*``                out    450     400    289.5     171.7  447.9  509
==========  ========================  =====  ======  =====  ========  =====  =====  =====

The candidate bus and its ready barely moved, because the top's part of
them is wire of 2 to 56 ps. The lane's beat, seed, configuration, reset and
status ports moved most. Their top registers are not at the lane's pins:
the beat data leaves the lane FIFO registers and reaches u_lane3 495 ps
later, and ``beat_ready`` and ``stat_*`` pass 500 to 530 ps of the top's
logic before a register. The plan's 250 ps and 450 ps left that time to the
lane. ``beat_valid`` was split from ``beat_data``, because the lane's
longest bit is ``beat_valid`` and the top's latest is in ``beat_data``. As
one group the two worst parts would overrun the cycle by 36 ps.

4. Flat slack of the lane instances
===================================

The flat slack of each lane instance is listed below, as the worst of every
path that ends in the instance or leaves it, in func mode. The figures
before are from the layouts named above. The figures after are from ``make
check-rebudget`` on layout run pd14, the final layouts. Every level was
rebuilt from synthesis on the new budgets from pd07 on, and later runs
changed the flow, the pins and the repair, never the budgets. Flat timing
of the whole slice on pd14 passes with 77.3 ps of setup and 4.6 ps of hold
slack.

========  ===============  ==============  ===============  ==============
Instance  Setup SS before  Hold FF before  Setup SS after   Hold FF after
========  ===============  ==============  ===============  ==============
u_lane0   43.8 ps          11.8 ps         77.3 ps          10.7 ps
u_lane1   53.8 ps          11.8 ps         78.0 ps          10.7 ps
u_lane2   53.8 ps          11.8 ps         87.3 ps          10.7 ps
u_lane3   49.8 ps          11.8 ps         83.0 ps          10.7 ps
========  ===============  ==============  ===============  ==============

5. Hold budgets
===============

Every partition port keeps a minimum delay of 0 ps, so each partition
takes its inputs to change as early as its own mean clock arrival and must
meet hold on that alone. The budgets are safe when the data at a
partition's input pins never changes before that arrival in flat timing.
The table below gives, for each interface of each instance, the flat hold
slack at FF in func mode and the earliest data change at the capturing
partition's pins after its mean clock arrival (early). ``make
check-rebudget`` fails when either is negative.

================  ========  ========  ==========  =========
Interface         Launch    Capture   Slack (ps)  Early (ps)
================  ========  ========  ==========  =========
``cand0``         u_lane0   u_verify  60.0        35.3
``ready0``        u_verify  u_lane0   80.5        51.5
``beat_valid0``   top       u_lane0   143.7       110.6
``beat_data0``    top       u_lane0   77.3        44.2
``seed0``         top       u_lane0   52.7        25.9
``cfg0``          top       u_lane0   96.6        57.7
``reset0``        top       u_lane0   86.2        32.9
``beat_ready0``   u_lane0   top       113.2       -
``stat0``         u_lane0   top       136.6       -
``cand1``         u_lane1   u_verify  59.4        35.0
``ready1``        u_verify  u_lane1   90.4        61.2
``beat_valid1``   top       u_lane1   81.5        50.0
``beat_data1``    top       u_lane1   73.3        44.4
``seed1``         top       u_lane1   62.8        35.5
``cfg1``          top       u_lane1   75.1        42.7
``reset1``        top       u_lane1   103.4       49.1
``beat_ready1``   u_lane1   top       91.9        -
``stat1``         u_lane1   top       91.8        -
``cand2``         u_lane2   u_verify  63.2        36.1
``ready2``        u_verify  u_lane2   87.2        58.1
``beat_valid2``   top       u_lane2   138.3       106.6
``beat_data2``    top       u_lane2   122.6       88.2
``seed2``         top       u_lane2   59.4        31.7
``cfg2``          top       u_lane2   107.0       67.6
``reset2``        top       u_lane2   139.0       80.4
``beat_ready2``   u_lane2   top       123.7       -
``stat2``         u_lane2   top       133.4       -
``cand3``         u_lane3   u_verify  65.1        36.5
``ready3``        u_verify  u_lane3   81.5        52.4
``beat_valid3``   top       u_lane3   193.8       156.5
``beat_data3``    top       u_lane3   136.2       104.6
``seed3``         top       u_lane3   57.2        33.6
``cfg3``          top       u_lane3   102.0       68.0
``reset3``        top       u_lane3   115.7       58.0
``beat_ready3``   u_lane3   top       106.8       -
``stat3``         u_lane3   top       60.2        -
``result``        u_verify  top       70.8        -
``result_ready``  top       u_verify  86.1        50.8
``verify_cfg``    top       u_verify  71.1        40.5
``verify_reset``  top       u_verify  81.0        40.9
``verify_stat``   u_verify  top       83.9        -
================  ========  ========  ==========  =========

The data changes 25.9 ps or more after the capturing partition's mean
clock at every interface, so the 0 ps minimum delays are safe, with that
much to spare. The spare time is padding: each partition pads its inputs
for hold as if the data changed at 0 ps. Run pd13 counts 3,203 hold buffers
on partition and slice inputs, 1,914 of them on verify's candidate inputs.
The specification's single rebudget leaves the hold budgets as they are.

6. Checks
=========

Each partition's own timer, run on its routed netlist and SPEF at SS with
the new constraints, met every port group at the time of the rebudget. The
least slack was 4.4 ps on the lane's ``beat_data``, 8.2 ps on its
``rst_n`` and 10.5 ps on its ``cfg_enable``, and 25.0 ps on verify's
``cfg_*``. That session is not part of the project. Every partition was
rebuilt on the new budgets from pd07 on, and its whole sign-off (slack at
SS, TT and FF in func and shift with its ports against these budgets)
passed in the clean-checkout sign-off of pd14. The rule measures each
partition's part on the flat timer, so its own timer can differ by some
picoseconds (its input driver is the constraints' buffer, and its
reference register is not the mean).
