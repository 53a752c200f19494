T1: elastic buffers after single resets
=======================================

Scratch simulation of the elastic buffers' reset handshake, not part of ``make test`` or ``make signoff``;
its bench is not in the tree. Its figures were written into the specification's Resets section with
commit 4b99c1f, whose RTL is that of commit 0bcf437 (HOLD ends after 14 cycles as well as on a fall of the
other run flag). Commit 73657f5 changed the handshake since (a side in RUN whose copy of the other run flag
is low zeroes its pointer), and the simulation has not been run on it.

What ran: 600 single resets at random clock phases and random lengths up to 64 ns, each followed by the
edge from which the buffer's write side was active again.

Results
-------

- After a write-side reset, the write side was active from the 4th write-clock edge after the reset's rising
  edge.
- After a read-side reset, from the 6th rx edge or the 7th core edge.
- After a reset shorter than 24 ns, within 31 ns of the reset's falling edge.

These figures lie within the rule that the specification states (the 5th write edge after a write-side reset;
4 read cycles then 5 write cycles after a read-side reset; a reset shorter than 24 ns counts as 24 ns).
The bench's own buffer_reset_bound test checks the write-side bound on the present RTL (a frame on the fifth
write-clock edge after a receive reset must pass whole).
