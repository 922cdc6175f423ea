rebuild-5: the five layouts rebuilt from a fresh clone
======================================================

``make -j3 gds eco-layout xip2-gds xip2b-gds xip2b90-gds`` in a fresh clone
of 80e8821 with an empty build folder, alone on the machine: synthesis,
layout and GDS of the five configurations, without their sign-off runs. It
took 7 min 16 s, 3.1 GB resident at most, and ended with exit status 0.

Every synthesized netlist, routed netlist and routed DEF came out byte for
byte as recorded (MD5 against the files of signoff-9 and xip2b90-signoff-1)::

    synth/robinia_xip.v: OK              xip2/synth/robinia_xip2.v: OK
    pnr/final.v: OK                      xip2/pnr/final.v: OK
    pnr/final.def: OK                    xip2/pnr/final.def: OK
    eco/synth/robinia_xip.v: OK          xip2b/synth/robinia_xip2b.v: OK
    eco/pnr/final.v: OK                  xip2b/pnr/final.v: OK
    eco/pnr/final.def: OK                xip2b/pnr/final.def: OK
    xip2b_90/synth/robinia_xip2b_90.v: OK
    xip2b_90/pnr/final.v: OK
    xip2b_90/pnr/final.def: OK

So the four released configurations are unchanged by the 90 MHz grade's
shared changes (``flow/cts.tcl``, ``flow/flow.mk``, ``flow/views.mk`` and the
view read-backs), and the grade rebuilds as signed off. This is not the
fresh-clone ``make -j2 signoff`` of release 2.2, which also runs the five
whole sign-offs and every own check (about four and a half hours, mostly
the sign-off runs one after the other) and has not been made yet.
