Top: first whole sign-off run
=============================

The sign-off command ran whole on the routed top of commit 3898f48 (RTL
frozen there), with the spine's registers as scan flip-flops in the 17
chains, on 8 threads in a clean clone with the tile's build beside it. The
configuration then in the working tree named the tiles' rewired scan inputs
as ports, which the command refused (``rtl`` and ``equiv`` ended with an
error). Committed in 0a75694, they are held at 0 with the scan enable, and
``signoff run --only equiv,rtl`` on the same layout passed both (rtl: 9 of
34,097 compare points rest on 20,000 random cycles).

.. image:: img/me_routed_s1.png
   :width: 600

Excerpts of the report::

    PASS  structure, design, bench, coverage, crossings, gatesim, mutants
    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 5 pins over; worst u_merge.west_l0_ref_q[1]$_DFFE_PP_/SE 0.3637 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  corners, parasitics, power, macros
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.8523 % (at most 1.5), 13 mV at rebuffer4532 (349.326, 170.37)
            fail drop/VSS: 1.7981 % (at most 1.5), 12.6 mV at clkbuf_3_4__f_clock_spine_clock (351.81, 170.1)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 511 of the die's 2555 windows

Slack at sign-off, from the run's timing reports (ps):

=========  ===========  ==========  ==========
Mode       Corner       Setup clk   Hold
=========  ===========  ==========  ==========
func       SS           +18.0       +19.1
func       TT           +131.1      +11.4
func       FF           +191.5      +6.2
shift      SS           +5034.8     +19.1
=========  ===========  ==========  ==========

The flow read +0.4 ps setup and +6.7 ps hold on the same layout. The
remaining checks of the run (routing, clocks, constraints, exceptions and the
record) had not reported when this record was written, so they are not
counted here.

What failed and why:

- ``electrical``: the scan enable reaches five scan-enable pins of the merge's
  first-level registers with a slew of up to 0.364 ns at SS. The scan enable
  has no buffer tree of its own; the repairs buffer it like a data net, and
  they do not see the limit on these pins after routing.
- ``ir``: the static drop peaks in the middle of the spine (1.85% on VDD,
  1.80% on VSS) against the top's share of 1.5%. The M7 straps bring all
  eight tiles' current to the spine from source points every 40 um.

Both stand in ``signoff/pending``. The project's own flat timing and scan
shift checks ran on earlier trial layouts only and are listed there too.
