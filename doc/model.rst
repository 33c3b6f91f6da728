.. ==========================================================================
.. model.rst: reference model and test case generator
.. ==========================================================================

====================================
Reference model of the read folder
====================================

1. Design
=========

The reference model ``model/ccs_model.py`` runs a test case's command
list (Verification of the read folder, section 2.1) and gives every
packet that the stream must carry and every register value that a
``READ`` may check. It is written from the specification alone and is
exact at the record level: adapter matcher, subreads, strands, capped and
open passes, band steps with their tie and forced shifts, restarts, pass
ends, window picks, the walker's bookings, saturation, the emitter, cut
subread pieces, the dispatcher's engine choice, protocol errors and the
counters. It uses the Python standard library only.

The model is not cycle accurate. A well is folded when its end-of-read
beat is processed, and its packets are listed in that order, which is the
order that the testbench replays. Traceback pointers are not stored. The
walker recomputes each pointer from the stored scores of the two
previous anti-diagonals with the strand's tie order, which gives the
pointer that the band would have written.

The band width is a parameter (64 by default, ``--band-width``). The case
generator runs the model at 48 cells, the width of the design, so the
committed cases must be regenerated if ``BAND_W`` is set to another
value.

2. Use
======

The following table lists the entry points.

======================================= =======================================
Command                                 Action
======================================= =======================================
``make model``                          Runs the model's own tests
``make cases``                          Regenerates every case in
                                        ``tests/cases`` from fixed seeds
``python3 model/ccs_model.py STIM``     Runs one command list, checks its
``--expect FILE``                       ``READ`` values and writes the
                                        expected packets
======================================= =======================================

The model's tests are worked by hand: an error-free fold, one
substitution, a deletion four columns before and one at the first window
boundary, a pass that begins on step 255, insertions in runs on both
strands, saturation of bases and indels, the open-pass end, a capped
pass, adapter hits with indels and the suppression window. Each test was
seen to fail on at least one of 51 deliberately wrong models.

3. Timing rules for the cases
=============================

Register values and the configuration that a well latches depend on
timing that the model does not have, so the generator keeps to the
following rules. The model stops with an error when a command list breaks
one of them, or reports a ``READ`` that checks bits that it cannot
predict.

* A configuration write (``ENGINE_CFG`` or ``ADAPTER0`` to ``ADAPTER2``)
  and an AXI4-Lite reset (``AXI_RESET``, or ``READ_RESET`` with bit 1 of
  its resets set) come at least eight beats after the last beat with
  start of read, or at least 256 idle cycles after the last beat. A
  start-of-read beat can wait in the beat registers between the link and
  its engine, and its well latches the configuration only when the engine
  accepts it. ``BOTH_RESET`` is exempt, because its core reset drops every
  well.
* Counters are read, and ``CONTROL`` clears them, only after a ``DRAIN``
  that follows the last well close and at least 256 idle cycles after the
  last beat.
* ``STATUS`` is read only after at least 256 idle cycles. Its bits 3:0
  are checked only with no well open and every packet drained, and
  ``ENGn_BUSY`` is never checked.
* No well tag is used twice within a case, because the testbench matches
  packets by tag and piece number.
* A ``RANDOM`` leaves the core state unknown. No beat may follow until a
  core reset, and counters and ``STATUS`` are not checked in between.

Idle cycles are counted from ``IDLE`` commands only, and a core reset
counts as a settled link. At a core reset, the packets of wells that
closed after the last ``DRAIN`` are marked optional, and wells still open
are dropped. No cut-subread well is open at a core reset, because its
early pieces may already have left.

4. Interpretations
==================

The specification leaves two points open, and the model takes the
following reading.

=================================== ===========================================
Point                               Reading
=================================== ===========================================
Pass origin                         Takes no step. The step after a pass's
                                    end step computes anti-diagonal 1 of the
                                    next pass, and a well's first pass starts
                                    on window step 0.
End of a subread at ``h - L``       The last call of the subread, so an exact
                                    adapter at positions a to a+L-1 ends the
                                    subread at a-1.
=================================== ===========================================

The following outcomes follow from the specification as written and are
checked as such. A deletion of the last column before a window boundary
(column 128 of an error-free pass, whose base differs from that of column
129) is booked as a substitution on that column and a deletion on column
129, or later in a run of equal bases that starts there, with an edit
distance of 2, because the pick takes the later step on a tie. An adapter
copy that gained or lost a base moves the end of its subread by one call.

5. Limits
=========

The header's sum of window edit distances never reaches its saturation
at 65,535 in any case, and forced shifts (rule 4 of the band step) occur
only in the model's own tests, because no generated read reaches a band
end that both blocks the preferred shift and ties. The model's stop on a
kinetic sum or mean outside its field is a consistency check, which the
rounding of counts keeps from firing.
