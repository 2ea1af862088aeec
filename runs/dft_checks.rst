===========================
Scan shift and reset checks
===========================

Two of our own checks cover what sign-off does not run. The scan-shift
simulation flushes patterns through every chain of the placed netlist, and
the four-state reset simulation makes sure that no control output of the RTL
is unknown through and after reset. Both run in the simulator in four
states, so that a flop that is never reached or never reset stays X and is
seen.

Scan shift
==========

``make scan-shift`` takes ``place.v`` and the flow's ``scan_chains.rpt``.
``scripts/scan_shift/chains.py`` first reads the report, checks that each
chain lists as many flops as its header gives with alternating polarity,
that the netlist has one scan input a chain and exactly as many scan flops
as the chains hold, and that every cell has a model. The cell models come
from the restricted slow-corner Liberty through synthesis and have no
delays, and the memories use the behavioural models of ``tb/models``.

The bench holds ``scan_en`` and ``test_mode`` at 1 and runs both clocks at
100 MHz, ``ring_clk`` 3 ns behind ``clk``. Every chain gets a walking one and
a walking zero at its own position, then a 31-bit LFSR of its own, and
``scan_out`` must repeat each bit exactly one chain length later. Every flop
inverts, so the expected polarity follows from the length and the end cell
in the report (an inverter for an odd length, which makes every chain
non-inverting). The flops start at X, so a bit compared before the chain
has been flushed would fail.

On the netlist of the run with ``LANES`` = 2 recorded in *Placement at
LANES = 2* (1,014,502 lines), the check passes in 13 s:

==========  ============  ================  ===============  ==========
Chains      Clock         Length            Bits compared    Mismatches
==========  ============  ================  ===============  ==========
0 to 14     ``clk``       2,599 or 2,600    4,096 each       0
15          ``ring_clk``  1,750             4,096            0
==========  ============  ================  ===============  ==========

::

   chains: 16 chains, 40740 scan flops, 1 empty models (TAPCELL_ASAP7_75t_R)
   chain 15 ring_clk length  1750 invert 0:  4096 bits compared, 0 mismatches
   FIGURE shifts clk 6697 ring_clk 6697
   scan shift: PASS

Bad inputs
----------

``scripts/scan_shift/break_chain.py`` writes a broken copy of the netlist,
and the check was run on it with ``SCAN_NETLIST`` and ``SCAN_SHIFT_DIR``
pointing at the copy. With ``--drop 3`` the flop after the middle of chain 3
takes its SI from the middle flop's SI net, so the middle flop leaves the
chain. With ``--swap 6 7`` the middle flops of chains 6 and 7 exchange their
SI nets. The third copy is the report with one flop line deleted.

============================  ================================================
Copy                          Result
============================  ================================================
``--drop 3``                  FAIL, 2,088 mismatches on chain 3 alone, from
                              the first compared bit (``scan_out 1, expected
                              0``)
``--swap 6 7``                FAIL, 2,012 mismatches on each of chains 6 and
                              7, none elsewhere
Report line deleted           ``chains.py`` refuses it (2,599 in the header,
                              2,598 listed), and no simulation runs
============================  ================================================

Four-state reset
================

``make xcheck`` runs ``tb/xcheck/xcheck_tb.sv`` on the RTL of the design
file (``LANES`` as in the RTL) twice. In the ``zero`` variant every input is
0. In the ``x`` variant every input that the interface leaves free is X (the
payloads under a low VALID, the link and the scan inputs) and the READY
inputs are high. No VALID input is ever raised, and ``scan_en`` and
``test_mode`` stay at 0.

The design starts from X with both resets asserted for 4 ``ring_clk``
cycles, is released, runs 1,000 ``clk`` cycles, then sees a core reset alone
(12 cycles) and a ring reset alone (3 ``ring_clk`` cycles), each followed by
300 cycles. Outputs are sampled at every falling edge of ``clk`` and 1 ps
after each assertion. The rules are:

* the codec VALID and READY outputs are 0 from the assertion of ``rst_n``
  until its release, and the NoC VALIDs are 0 while both resets are
  asserted,
* the 13 control outputs (every VALID and READY output, ``s_axi_rlast``,
  ``m_axi_wlast`` and ``ring_out_valid``) are known from the first edge of
  their clock after an assertion,
* no VALID output rises, since nothing is offered.

Before the fix the check failed in both variants, with the same figures:

::

   inputs zero: 1702 samples over 1699 clk cycles, 3400 failures
     s_axi_rlast unknown in 1700 samples
     m_axi_wlast unknown in 1700 samples
   FIGURE s_axi_awready_edges_after_release 2
   xcheck inputs=zero: FAIL (exit 1)

``s_axi_rlast`` and ``m_axi_wlast`` were X from power-up on. They travel in
the data word of the R and W output slices, which has no reset, and the
words loaded while no beat is valid are X as well. The LAST bit of those two
output registers now has a synchronous reset and loads 0 with an empty beat
(``CONTROL`` = 1 on the R slice's ``axi_skid``, bit 0 of
``master_w_slice``). The port is still driven straight from the flop, and
the skid registers keep their data path without enables.

Both halves are needed, as two copies of the RTL with one of them taken out
show. With the reset alone LAST is known during reset but turns X at the
first load after the release. With the gating alone it is X at the first
edge, while the valid flags that select the load are still unknown.

==============  ========  ========  =========================================
RTL             zero      x         Unknown outputs (samples in each variant)
==============  ========  ========  =========================================
Before          3,400     3,400     ``s_axi_rlast``, ``m_axi_wlast`` (1,700
                                    each)
Reset only      3,274     3,274     ``s_axi_rlast`` (1,630), ``m_axi_wlast``
                                    (1,644)
Gating only     2         2         ``s_axi_rlast``, ``m_axi_wlast`` (1 each)
Fixed           0         0         none
==============  ========  ========  =========================================

The zero and x columns give the failures of each variant. On the fixed RTL
the check passes:

::

   inputs zero: 1702 samples over 1699 clk cycles, 0 failures
   FIGURE s_axi_awready_edges_after_release 2
   xcheck inputs=zero: PASS
   inputs x: 1702 samples over 1699 clk cycles, 0 failures
   FIGURE s_axi_awready_edges_after_release 2
   xcheck inputs=x: PASS

Every other rule held before and after the fix. The codec VALID and READY
outputs are 0 from the assertion, no VALID rises, ``ring_out_valid`` is
known from the first ``ring_clk`` edge, and ``s_axi_awready`` rises at the
second ``clk`` edge after the release of ``rst_n``, as the two-flop
synchronizer gives.

Bad input
---------

In a copy of the fixed RTL, the reset of ``out_valid_q`` was deleted from
``axi_skid.sv`` and the check was run with ``XCHECK_RTL`` pointing at the
copy. The reset gating hides the register while the reset is asserted, and
the X appears at the release:

=======  ========  ==================================================
Inputs   Failures  New unknown outputs (samples)
=======  ========  ==================================================
zero     9,196     ``s_axi_bvalid``, ``s_axi_rvalid`` (1,632 each),
                   ``m_axi_awvalid``, ``m_axi_arvalid`` (1,645 each),
                   ``s_axi_rlast`` (1,000)
x        8         the same five, for 1 or 2 samples until the high
                   READY inputs clear them
=======  ========  ==================================================

Unchecked
=========

The scan check compares only what reaches ``scan_out``. It does not look at
the capture cycle, at timing (the models have no delays) or at the
``scan_en`` tree's slew. The reset check sees no traffic, so the core reset
rules for a NoC burst in flight are left to the top-level testbench.
