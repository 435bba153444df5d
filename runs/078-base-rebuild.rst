Run 078: the release 1.3 base rebuilt from its commit
=====================================================

``make base`` extracted the tree of commit ba811b6 (release 1.3) with ``git
archive`` into ``build/base/src`` and ran ``make synth place cts grt route
eco gds`` there with the release's own Makefile at its 8 threads, in a clone
of this repository at ef49a48. It took 5 min 3 s. The final DEF has the same
content as that of release run 070 (MD5 151eebffffcc4ee76d732a323d5ee518),
and ``make base-check`` passed on both files. The routed timing equals run
066's: setup +0.632 and +1.892 ns, hold +0.356 and +0.128 ns at the slow and
fast corners (the flow's extraction). A second ``make base`` kept the base
after 11 s, on the commit file, the list of outputs and the digest.

The digest check was seen to fail on bad inputs and to pass on good ones:

==================================================== ===================== =========
input                                                result                 exit
==================================================== ===================== =========
DEF with one routed Metal2 x coordinate moved 10 nm  FAIL def, PASS gds    2
GDS with one byte of a Metal1 shape's XY changed     PASS def, FAIL gds    2
GDS missing                                          FAIL gds, unreadable  2
DEF and GDS cut short (the script alone)             FAIL, unreadable      1
run 070's DEF and GDS                                PASS, PASS            0
run 066's DEF and GDS                                PASS, PASS            0
the rebuilt base                                     PASS, PASS            0
==================================================== ===================== =========

The GDS files of runs 066 and 070 differ in 1,662 bytes, all inside the date
fields of the BGNLIB and BGNSTR records, which the digest leaves out; their
DEFs are equal.

The ECO extent check (``make eco-extent``) was tried on the rehearsal of run
067 (base and ECO of that run, ``flow/eco/rehearsal.eco``): PASS, with 42,187
unnamed nets, 126,942 components, 185 pins and 2 special nets unchanged, and
the named nets' changed paths on Metal1 to Metal3 and Via1 to Via2. It failed,
as it should, on a copy of the ECO's DEF with one Metal3 wire of the unnamed
net ``_00001_`` moved (exit 2), on a copy with a wire of a named net put on
TopMetal1 (exit 2), and on copies with an unknown statement or without the
PINS section (unreadable, exit 2). The rehearsal's patch applied to the
rebuilt base gave the same ECO DEF as in run 067.

Only 8 threads were compared: no other thread count has been shown to give
the same base.
