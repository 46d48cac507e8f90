Timestamp
=========

Every trigger carries the GPS second and the number of clk_sys cycles since
the last accepted pulse-per-second edge. The GPS PPS is synchronized into
clk_sys by two flops, and a window around the expected edge decides which
edges are accepted, so a glitch cannot advance the second and a missing pulse
does not leave it behind. The auxiliary domain runs the same window in
clk_aux, counting auxiliary samples, and every auxiliary sample carries its
own count.

Registers
---------

.. table:: Timestamp registers

   ==============  ===============  ============  ==============================
   register        range            reset         meaning
   ==============  ===============  ============  ==============================
   PPS_PERIOD      1..2^27 - 1      120,000,000   expected clk_sys cycles between
                                                  edges
   PPS_WINDOW      0..65535         12,000        half width of the window
   AUX_PPS_PERIOD  1..2^27 - 1      100,000,000   expected aux samples between
                                                  edges
   AUX_PPS_WINDOW  0..65535         10,000        half width, aux domain
   SECOND_SET      32 bits          0             second loaded after SECOND_ARM
   ==============  ===============  ============  ==============================

A PPS_PERIOD of 0 is clamped to 1. The window derives its limits in
registers, so a new period or window is in effect for every decision from
cycle ``a + 5``, with ``a`` the cycle in which the configuration copy
arrives. A decision in the four cycles before may still use the previous
values. A copy does not restart the window.

.. table:: Timestamp status

   ==============  ================================================================
   register        content
   ==============  ================================================================
   TS_SECOND       current second, 32 bits
   TS_COUNT        current count, 27 bits
   PPS_LATCH       count in the cycle of the last accepted edge's ``pps_rise``
   PPS_REJECTED    rejected edges, saturating at 65535
   PPS_MISSING     missing pulses, saturating at 65535
   PPS_REACQUIRED  reacquisitions, saturating at 65535
   PPS_STATE       bit 0 locked
   ==============  ================================================================

A counter steps in the cycle in which its event takes effect, so an edge
rejected or a pulse found missing in cycle ``k`` (the window rules below) is
counted in ``k + 1``. CLEAR_COUNTERS in cycle ``k`` makes the three counters
read 0 in ``k + 1``, or 1 for a counter whose event is decided in cycle ``k``,
because that event is counted after the clear. PPS_LATCH and the second are
not cleared.

Synchronizer
------------

If ``e`` is the first clk_sys edge at which ``gps_pps`` is sampled high,
``pps_rise`` is high in cycle ``e + 1``, and an accepted edge makes the count 0
in cycle ``e + 2``. The count in cycle ``c`` is then ``c - (e + 2)`` until the
next accept or missing pulse.

Window
------

The window is a registered state machine with ``count[k]`` the value in cycle
``k``, ``P`` = PPS_PERIOD and ``W`` = PPS_WINDOW. At every edge ``k + 1`` the
first matching rule applies:

.. table:: Window rules

   ====  ===================================================  ==========================================
   rule  condition in cycle ``k``                             effect in cycle ``k + 1``
   ====  ===================================================  ==========================================
   1     ``pps_rise``, unlocked                               accept, locked
   2     ``pps_rise``, ``|count[k] - P| <= W``                accept
   3     ``pps_rise``, two previous rejected edges spaced     accept, PPS_REACQUIRED + 1
         ``P +- W`` and this edge ``P +- W`` after the later
   4     ``pps_rise``, otherwise                              reject, PPS_REJECTED + 1,
                                                              ``count = count[k] + 1``
   5     locked and ``count[k] = P + W``                      missing, ``count = count[k] + 1 - P``,
                                                              second + 1, PPS_MISSING + 1
   6     otherwise                                            ``count = min(count[k] + 1, 2^27 - 1)``
   ====  ===================================================  ==========================================

An accept sets ``PPS_LATCH = count[k]`` and ``count = 0``, and increments the
second, or loads SECOND_SET instead when SECOND_ARM is pending. The window is
unlocked after a clk_sys reset only, with count and second 0 in the first
cycle out of reset. Before the first accept the count runs from 0 and the
header flags the timestamp as unlocked.

The window is centred on ``count = P``. An edge that follows the previous
accepted edge by exactly ``P`` cycles arrives with ``count = P - 1``, because
the accept itself takes one cycle. PPS_LATCH therefore reads ``P - 1`` for a
perfect oscillator, and the controller takes the measured period as
``PPS_LATCH + 1``.

A missing pulse subtracts the period instead of clearing the count, so the
count continues exactly as if an edge had arrived ``P`` cycles after the
previous expected one. The window stays centred on the expected edge through
any number of missing pulses, and a pulse that returns with the old phase is
accepted with ``count = P - 1``.

Rules 3 and 4 keep a run of consecutive rejected edges. A rejected edge that
lies within ``P +- W`` cycles (between ``pps_rise`` pulses) of the previous
rejected edge extends the run, and any other rejected edge starts a new run of
one. Missing pulses do not break a run, and an accept ends it. The third edge
of a run is accepted as a new first edge (rule 3) and is not counted as
rejected. A GPS that moves its phase by more than the window is therefore
followed after two seconds of rejections.

SECOND_ARM is pending from the cycle in which the synchronized command arrives
in clk_sys. It is used by the next accept of any kind, including a first edge
and a reacquisition, and a missing pulse leaves it pending.

A count limit ``P + W`` above ``2^27 - 1`` is never reached because the count
saturates, so missing pulses are then not detected.

Trigger timestamp
-----------------

The header carries the second and the count in the reference cycle ``c_ref``.
For a photomultiplier trigger with reference sample ``n`` this is

.. code-block:: text

   count = n + L_CAP - (e + 2)
   n = e + count - 14

with ``e`` the first edge that sampled the accepted PPS high. The reference
sample was taken on the forwarded clock edge launched by clk_sys edge
``e + count - 14``. The PPS edge itself arrived between clk_sys edges
``e - 1`` and ``e``, to within the synchronizer's setup window. The hardware
may produce the value with a lagging copy of the counter rather than a delay
line, provided it equals the count of cycle ``c_ref``.

.. table:: Header words set by the timestamp

   ========  ===================================================================
   word      content
   ========  ===================================================================
   4 [8]     a missing pulse took effect in a cycle after the previous event's
             ``c_ref`` and at or before this ``c_ref``
   4 [9]     an edge was rejected in that interval
   4 [10]    the window was unlocked in ``c_ref``
   4 [11]    the auxiliary window was unlocked at sample ``j_ref``, or there
             was no auxiliary sample
   5, 6      second in ``c_ref``, low 16 bits then high 16 bits
   7, 8      count in ``c_ref``, low 16 bits then high 11 bits
   9, 10     auxiliary count of sample ``j_ref``, low 16 then high 11 bits,
             0 without an auxiliary sample
   22        PPS_REJECTED in ``c_ref``
   23        PPS_MISSING in ``c_ref``
   ========  ===================================================================

A rejected edge or a missing pulse that takes effect in ``c_ref`` itself is
therefore in word 22 or 23 and sets bit 9 or 8 of the same event. The previous
event is the previous trigger that claimed a slot, so triggers that were lost
pass their flags on to the next event. For the first event
after a reset the interval starts at the reset. Bits 8 and 9 do not depend on
CLEAR_COUNTERS.

No auxiliary sample from before a clk_sys reset is ``j_ref`` of a later event.
An event whose ``c_ref`` comes after a clk_sys reset and before the first
auxiliary sample after it therefore has word 4 bit 11 set and words 9 and 10
equal to 0, whatever the auxiliary window showed before the reset.

Auxiliary timestamp
-------------------

The auxiliary window follows the same rules with AUX_PPS_PERIOD and
AUX_PPS_WINDOW, stepping once per auxiliary sample. If the PPS is first
sampled high on the clk_aux edge that captures auxiliary sample ``j_e``, the
count of sample ``j_e + 2`` is 0. A reset of the auxiliary domain unlocks its
window, and the first sample that leaves the auxiliary FIFO after the reset
has count 0. Samples captured while the FIFO's reset handshake runs never
reach clk_sys, so the window starts counting with the first sample written.
Auxiliary timestamps are exact to one auxiliary sample, and the auxiliary
reference of an event is ``j_ref`` as defined under Triggers.

Worked examples
---------------

The examples are hand cases of the reference model's tests with period 1000
and window 10.

.. table:: Worked PPS sequence

   ==============================  ========  =================================  ==========
   input                           cycle     state in that cycle                second
   ==============================  ========  =================================  ==========
   none, unlocked                  500       count 500                          0
   first edge, ``e`` = 2000        2002      count 0, latch 2001, locked        1
   edge at ``e`` = 3000            3002      count 0, latch 999                 2
   glitch at ``e`` = 3400          3402      count 400, rejected 1              2
   no edge near 5000               5012      count 1010                         3
                                   5013      count 11, missing 1                4
   edge at ``e`` = 6000            6001      count 999, accepted                4
   no edges near 7000 and 8000     8013      count 11, missing 3                7
   edge at ``e`` = 11011           11012     count 1010, accepted (late limit)  9
   early edges at ``e`` = 12001    12003     count 990, rejected 2              10
   and 13001, each then missing    13024     count 11, rejected 3, missing 5    12
   edge at ``e`` = 14001           14003     count 0, latch 989, reacquired 1   13
   SECOND_ARM 1,000,000, edge at   16003     count 0                            1,000,000
   ``e`` = 16001
   ==============================  ========  =================================  ==========

An event with reference cycle 3100 after edges at ``e`` = 1000 and 2000, a
missing pulse decided in cycle 3012 and a glitch at ``e`` = 3050 has second 3,
count 98, flags 0x100 and 0x200, and words 22 and 23 both 1.
