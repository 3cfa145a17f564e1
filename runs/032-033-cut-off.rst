Runs 032 and 033: the release 1.2 build of 29f2a39, cut off
===========================================================

What changed
------------

Nothing in the design or the flow: commit ``29f2a39`` adds the hand-off
views of run 031 to ``a07412d``.

How it ran
----------

Run 032 built ``29f2a39`` from nothing in a second fresh clone, at
another path than run 031, with ``make signoff SIGNOFF_FLAGS=--record
FLOW_THREADS=8``. Run 033 ran ``make signoff`` again in run 031's clone
after pulling ``29f2a39``: every flow stage was reused, since only the
views had changed, and the sign-off run started again.

What it gave
------------

The machine was shut down while both sign-off runs were going, so neither
wrote a record, and their build folders are lost. What was read before
then:

- Run 032's flow differed slightly from run 031's (the ECO stage ended at
  +0.157 ns of setup against +0.158 ns). The clone's path is part of the
  source attributes that synthesis writes into the netlist, and the tree
  stage's choices followed it, so a build repeats exactly only at the
  same path.
- Run 032's ``eco.odb`` failed the fanout check in the same way as run
  031's: ``u_cordic/out_cos[5]`` drove 17 input pins, 13 of them antenna
  diodes.
- Run 033's ``rebuilt`` check passed 4 of 4, and every other check that had
  finished had passed.

What it taught
--------------

Committing the views of a build and running sign-off again on the same
database closes ``rebuilt``, but the fanout miss at the ECO stage repeats
from a fresh clone, so it is a fault of the flow and not of one database.
The fix (run 034) holds from the ECO stage's ``repair_design`` every net
that is above Liberty's fanout limit only through its antenna diodes, as
sign-off's electrical check sets the diodes aside.
