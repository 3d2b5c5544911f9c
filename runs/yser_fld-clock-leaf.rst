A register's clock 540 um from its leaf buffer
==============================================

The partial sign-off of the mended build (yser_fld-signoff-17, on yser_fld-final-1) failed
its clock check on one pin at the typical corner::

   FAIL  clocks       11 of 13 items passed
         fail slew/func/typ_1p20V_25C: 191.23 ps (at most 150), u_smp_buf.select_e1[5]$_DFF_PN0_/CLK; 1 of 4641 pins over

Cause
-----

The pin is not behind the capture gates' delay cells, as first supposed. The tree builder
had hung ``select_e1[5]``, alone, on an inner net of the core tree (a level-7 net with seven
buffer loads). ``split_mixed_nets`` in ``flow/yser_fld/clock.tcl`` gives the registers of
such a net a leaf buffer of their own at their centre, so that the leaf balancing can reach
them. This register lies in the channel between two rows of SRAM banks, which the capture
flops fill, and legalising moved its new buffer to the next channel north: 540 um away,
across a bank. From the sign-off extraction at typical:

.. list-table::
   :header-rows: 1

   * - yser_fld-final-1
     - value
   * - ``clkbuf_core_split_52`` (buf_8) at
     - (902, 1053) um
   * - ``select_e1[5]`` at
     - (809, 611) um
   * - wire on ``clknet_core_split_52``
     - 0.227 pF
   * - slew at the buffer's input, output and the register's CLK
     - 299, 120 and 191 ps

Of the 186 split buffers of that build, the next farthest was 102 um from its farthest
register. A leaf buffer of the tree, ``clkbuf_leaf_673``, stood 70 um from the register with
five sinks.

Fix
---

Commit ``9b7989b``: a register of an ungated inner net first joins the nearest ungated leaf
within 100 um that has room below the fanout limit of eight; only the registers left over
get a split buffer. After legalising, FLW 996 reports the farthest register from its split
buffer. Gated inner nets (the capture branches) keep their split buffers, since a register
there must stay behind its gate.

.. list-table::
   :header-rows: 1

   * - CTS of the mended RTL
     - yser_fld-final-1
     - yser_fld-final-2
   * - registers that join a nearby leaf
     - 0
     - 422
   * - split buffers (core tree)
     - 182
     - 72
   * - farthest register from its split buffer
     - 543 um
     - 92.5 um
   * - core delay cells from the leaf balancing
     - 352
     - 322
   * - leaf arrivals after balancing (slow, placement estimate)
     - 3.434 to 4.514 ns
     - 3.427 to 4.370 ns

Result
------

The build from CTS on (yser_fld-final-2) passes the clock check in full (yser_fld-signoff-18:
clocks 13 of 13, worst clock pin 64.94 ps at typical, ``u_fb_tx.u_rst_sync.meta``, 0 of
4,641 pins over). ``select_e1[5]`` hangs on ``clknet_leaf_673`` with 32.6 ps of slew at
typical (an OpenROAD session on the final database with sign-off's typical SPEF). Setup at slow
is +0.201 ns (+0.195 before) and hold at fast +0.070 ns in func (the same) and +0.098 ns in
shift (+0.092 before).
