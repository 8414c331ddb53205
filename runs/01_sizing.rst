.. ==========================================================================
.. 01_sizing.rst
.. First synthesis and the choice of EQ_TAPS
.. ==========================================================================

===============================
R01, R02: sizing of the block
===============================

1 Purpose
=========

The requirements plan about 32,000 cells with six equalizer taps and
accept 4 to 10 taps after trial synthesis. The first synthesis of the full
RTL counts the cells by unit, and EQ_TAPS is then set to the value whose
count lies nearest 32,000.

2 Result
========

Both runs used ``make synth`` at the slow corner. The counts by unit are
given below, without buffers and tie cells.

======================  =============  =============
Unit                    EQ_TAPS = 6    EQ_TAPS = 4
======================  =============  =============
u_equalizer             21,934         14,924
u_farrow                6,797          6,838
u_steering              4,627          4,724
u_combiner              4,521          4,557
u_detector              2,597          2,613
u_axi                   965            992
u_input                 509            523
u_delay_main            293            294
u_delay_div             291            292
settings delays         365            365
top level and wrappers  667            434
total                   43,591         36,556
======================  =============  =============

The equalizer costs about 3,700 cells a tap, against the 2,000 of the plan.
Each tap brings one complex multiplier of the filter and one of the update
for two taps, with 16 by 12 and 13 by 12 bit operands, and a 48-bit tap
register pair with its rounding and saturation. Trials of the equalizer
alone gave 15,413, 22,773, 30,198 and 37,527 cells at 4, 6, 8 and 10 taps.

3 Decision
==========

EQ_TAPS = 4, since 36,556 cells lies nearest 32,000. The placed count of
R03 is 36,139 cells without buffers and ties (39,938 with them), still the
nearest of the allowed values. The excess over the plan's estimate comes
from the equalizer's multipliers, not from padding: every tap serves the
filter.
