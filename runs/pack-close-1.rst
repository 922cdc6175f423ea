pack-close-1: pack closes against the bin stream
================================================

Two defects at the ports of all five configurations had one cause. The
intake pulsed ``pack_abort`` and ``pack_done`` one cycle after their beat,
while a bin reaches the lane four cycles after its last beat, and a lane
applied each pulse to whatever pack it held at that moment:

* A framing abort of lane 3's next pack, from a broken line of 1 to 6 beats
  that starts within 7 cycles of the judged pack's last beat, reached the
  lane before that pack's last bin and ended it. The judged record was lost,
  ``LOST`` did not count it, and lane 3's final pass never ran.
* A pack whose line 7 broke on lane-local beats 3 to 6 was aborted before its
  first bin arrived. The abort found the lane idle, and the first bin then
  engaged it on a closed pack that no ``pack_done`` or abort would end. The
  lane refused every later commit and held its error records until a later
  pack on it reached line 7.

The mend (commit a29642a): the intake sends ``pack_abort`` and ``pack_done``
four cycles after their beat, in the cycle in which the bin bus carries the
bin that ends on that beat; a lane drops a first bin that comes with
``pack_abort`` (its pack broke on that bin's last beat) and does not engage
on it; and an abort no longer ends the lane's pack once that pack's
``pack_done`` has come. ``rtl/xip_intake.sv``, ``rtl/xip_lane.sv`` and
``rtl/xip2_lane.sv`` changed; the ECO's RTL patch moved by six lines.
Error records keep the earlier pulse, since the verdict holds them until the
lane is idle. The units document states the rule.

Tests
-----

The sign-off allows twelve bench runs, which the derivatives and the ECO
revision already have, so the cases went into the existing framing run, each
after a core reset and after everything that the run had before:

* the judged pack of lane 3 followed by six broken lines of 1 to 6 beats
  after 0 to 6 idle cycles (start flags 0x08, 0x88 and 0x0F), with a lane 2
  contrast, reading ``PASS_CYCLES_23`` and ``LOST``;
* eight packs whose line 7 breaks on lane-local beat 3, 4, 5 or 6, two on
  each lane, each followed by ``SPLIT`` and ``COMMIT`` writes, reads of
  ``COMMIT`` (expected 0) and ``ACTIVE_RULE``, a short pack whose error
  record must leave in order, and a judged pack under the new rule bit.

The base's framing case grew from 814 to 1,190 lines, 28 to 72 records and
36 to 102 ring operations. The derivative's framing case is locked, so the
derivative configurations read a superset of it from
``tests/cases/xip2_framing/framing``, written by the derivative's model,
whose generator asserts that the locked case's stimulus and each lane's
records open the superset (seen to fail on a copy with one changed record
and one changed stream word). The appended parts give the same 44 records in
both models.

On the RTL before the mend (7a8a156) the framing run fails in robinia_xip::

    BENCH FAIL at cycle 853998: record mismatch on lane 3
      got      lane 3 seq 1 pass 0 error 3 ...
      expected lane 3 seq 0 pass 1 error 0 ...
    BENCH FAIL at cycle 859259: ring read of register 18 at line 832 gave 00000000, expected 00400000 under mask ffc00000
    BENCH FAIL at cycle 971288: ring read of register 14 at line 946 gave 00000001, expected 00000000 under mask ffffffff
    BENCH FAIL at cycle 971438: ring read of register 15 at line 946 gave 0000000e, expected 0000000f under mask ffffffff
    BENCH FAIL at cycle 985380: record mismatch on lane 0

and the same way in robinia_xip2b_90 (lane 3 at cycle 855565, register 18 at
line 832, registers 14 and 15 at line 946). The first 814 lines and every
other run pass there. The old RTL was not run on robinia_xip2,
robinia_xip2b or the ECO revision.

After the mend every run passes (``signoff run --only
lock,design,bench``): 15 of 15 bench items in robinia_xip (11 runs), 16 of
16 in the ECO revision, robinia_xip2, robinia_xip2b and robinia_xip2b_90 (12
runs each). The base's runs took 51.9 s together on a loaded machine,
against 46.1 s before, over the 40 s that the sign-off suggests, as before.

Weaknesses
----------

* Once lane 3's first record of the first part is missing, every later
  comparison on that lane is off by one, so only the first failure points at
  one variant.
* The bench checks no error-record latency. On the old RTL the short pack's
  error record leaves once a later pack reaches line 7, so that defect shows
  as a swap of two records and in the ``COMMIT`` and ``ACTIVE_RULE`` reads.
* ``res_tready`` stalls at random in this run, as in every run but the
  workload, so the cases are not run with it held at 1.
* ``PASS_CYCLES_23`` is checked as a pass of 64 to 127 cycles under a mask,
  since the bench has no other way to read a value as nonzero.
* The superset's prefix assertion reads the locked folder from disk, so the
  generator stops if that folder is missing.
