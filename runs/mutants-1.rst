mutants-1: survivors and the tests that answered them
=====================================================

The first mutant run caught 24 of 30 mutants over all modules (85% needed) and
14 of 20 in control logic (70% needed). Each survivor was traced to the
behaviour it changes at the ports, and a test was added where a port can show
it. The design was not changed for any of them.

======== ================================================ ======================================================
Mutant   Change                                           Answer
======== ================================================ ======================================================
13       the mode resend flag inverted                    run ``run_change``: at six phases run is cleared and a
                                                          pass offered when the change must have reached the
                                                          core; the mutant keeps handshaking, so the change
                                                          arrives late and a step starts
26, 27   carry detection below slots 6 and 9 stuck        numeric corners that carry into slot 6 through twelve
                                                          ones and stop at bit 47 of slot 9, each ending its
                                                          element so no later rounding hides it
103      the upper-chunk hit of slot 9 inverted           a numeric corner with a negative zero product far
                                                          above slot 9
107      the test-mode path of the core reset stuck       run ``test_mode``: resets act at the first edge
======== ================================================ ======================================================

Mutants then reached 27 of 30 (90%) and 16 of 20 (80%), which signoff-3
confirmed. Seven survivors remain. None can change a port within the
interface specification:

======== ================================================ ======================================================
Mutant   Change                                           Why no port shows it
======== ================================================ ======================================================
0        bit 0 of the slot-map spacing inverted           the compare is ``spacing >= 4`` on a 3-bit value and
                                                          reads only bit 2; the proof timed out
10       a slot's clock gate enable stuck at 1            an untouched slot adds a zero chunk and reloads its
                                                          own value
16       a clock gate's test enable inverted              the product tree's sums are read one edge after they
                                                          are enabled, so the extra loads are never used
101      a clock gate held shut during reset              the registers behind it have no reset and are read
                                                          only with a step
92       held status refreshed while a request is in      the ring reads a newer word, never one older than the
         flight                                           stated six ring cycles
95       the product tree's valid resets to 1             one stray product after reset reloads a slot file that
                                                          the next step overwrites; only a reset shorter than
                                                          the specified four cycles would show it
97       the core reset stretch shortened to 7 cycles     still longer than a ring period; the crossings only
                                                          restart earlier, and the specification bounds those
                                                          times from above
======== ================================================ ======================================================

The change of mutant 92 would be a real hazard in silicon that no simulation
shows, since the ring could take a word while its bits change. The design's
own structure, a held word taken only under a synchronized request, is what
the sign-off crossings check holds it to.
