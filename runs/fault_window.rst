The job after a fault
=====================

A job whose CONFIG was offered right after a faulting packet was lost. ``s_axis_tready``
is a register set from the beat in the port register, so the beat at the edge after a
faulting beat was always taken. When the faulting beat ended its packet, a CONFIG taken
there was classified in STATE_FAULT, which only follows the framing, and the abort then
dropped it. The block discarded the rest of the job as idle traffic, ``error`` stayed
high, and no FACTOR packet and no ``done`` came. Descriptor faults are found only when the
sequencer writes the descriptor, so ``tready`` stayed high for about five cycles after the
last DESCRIPTORS beat and a CONFIG taken in that time was lost the same way.

Commit 2c3579d holds ``s_axis_tready`` low at the edge after every beat with ``tlast``, and
after the DESCRIPTORS packet while the sequencer is still loading descriptors (its new
output ``desc_loading``). A fault on a last beat is then classified before the next packet
can pass, and a descriptor fault raises ``in_hold`` before it.

The refault case of the top-level bench (commit ff6a1e7, run after the faults case in the
faults run) sends each of 37 faults found on a packet's last beat, then exactly 0 to 5
idle cycles (0 to 7 after the last DESCRIPTORS beat), then a small legal job that must end
in ``done`` with bit-exact FACTOR packets:

==============================  ===============  =====================================
Run                             RTL              Faults run with refault
==============================  ===============  =====================================
refault_6163512                 6163512          bench of ff6a1e7: 102 of 250 groups
                                                 fail (108 without gaps and holds);
                                                 bench of 0112dd4: fails at cycle 147,
                                                 s_axis_tready is 1 at the edge after
                                                 a beat with tlast
rtl_0112dd4                     0112dd4          0 of 252 groups fail
==============================  ===============  =====================================

Before the repair, faults of kinds 1, 2, 3 and 5 lost the CONFIG at 0 idle cycles, the
descriptor faults of a K = 4 job up to 5 and 6 idle cycles (lower and upper half of the last
beat), and the K = 1 descriptor with n = 0 up to 4. A typical line::

    REFAULT group 0 fault 1 idle 0: error rose 4 cycles after the faulting beat, the CONFIG
    was offered 1 and taken 1 cycles after it, error fell - and done rose - cycles after the
    CONFIG: FAIL cycle 304: error rose while expected line 2 is an m_axis beat

Commit 0112dd4 adds the interface document's figures as checks: ``error`` at most 4 cycles
after the faulting beat for faults 1, 2, 3 and 5 and 8 for fault 4, ``s_axis_tready`` low at
every edge after the faulting beat and after any beat with ``tlast``, and ``done`` and
``error`` low 3 cycles after a CONFIG. Each check failed once on a broken copy of the RTL
(the last-beat hold left out, ``error`` one cycle later, and the clear of ``done`` and
``error`` one cycle later). On the repaired RTL the refault groups read:

============  ======  ==============================  =====================  ===============
Fault kind    Groups  Faulting beat to ``error``      ``tready`` high after  CONFIG to
                                                      the beat               ``error`` low
============  ======  ==============================  =====================  ===============
1             54      4                               0                      3
2             30      4                               0                      3
3             42      4                               0                      3
4             114     5 to 8 (8: upper word of the    0                      3
                      third body beat, no gaps)
5             12      4                               0                      3
============  ======  ==============================  =====================  ===============

The workload figure is unchanged at 19,654 cycles x 2 PEs, the 12 bench runs pass at 2 x 1
and 2 x 2 and on revision B's RTL, coverage is 99.4% of lines and 99.0% of branches, and
the mutant bars hold (30 of 30, 17 of 20 control, with the same three survivors settled by
tests/mutants/run.sh). The control unit bench had three fault cases whose stimulus held a
second fault or relied on the beat after a faulting last beat being taken (commit 501f026).

Not checked by the bench: the rise of ``error`` and the ready window in the faults case,
whose case files do not mark the faulting beat, and a fault found on a beat that is not
the last of its packet, for which the document allows ``tready`` one more cycle.
