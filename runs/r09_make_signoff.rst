r09 make signoff with the ECO stage's last repairs
==================================================

``make signoff`` on a clean checkout of commit 93752a6, with ``--record``:
60 min 48 s. Excerpts: ``r09_signoff.txt`` and ``r09_paths.txt``, written
by ``scripts/run_excerpts.py``.

Verdict: SIGNOFF OPEN, 28 checks passed; hold now met at every corner
(+0.001 ns at ff), and one item open as the pending list held it:

::

    OPEN  electrical   slew/func/ss_100C_1v60: 4 pins over; worst load_slew24902/A 0.8316 ns (at most 0.75),
                       load_slew24901/X 0.8213 ns

The four pins lie on one readout net from a clkbuf_8 in the band to a
buffer in the south edge channel under slot B's bank 2, routed 1.25 mm
round the macro's west side, and on one net at 0.77 ns that the ECO stage
had read under the limit. Commit 5feaf4f routes such a net again
held to its length and judges slews 5% under the limit.

The project's equivalence check failed here as in r08, with the job of
commit e79a25b. With the job of commit d080a0b on this run's routed
netlist, both proofs passed: the RTL against the synthesized netlist, and
that against the routed one register by register (exit 0).

=================================== =======================================
Figure (sign-off)                   r09
=================================== =======================================
synthesized cells                   52,993 (18,322 registers)
placed instances                    72,566, utilization 60.7%
setup WNS                           +0.137 ns (func, ss)
hold WNS                            +0.001 ns (ff)
clock skew, port skew               1.11 ns, 0.33 ns (at most 0.5)
clock slew at registers             149 ps (at most 150)
wire length                         4.40 m, 640,932 vias, 0 router violations
power at tt, workload               241 mW (macros 110 mW, clock 35 mW)
static IR drop                      0.05%
DRC, LVS                            clean (SRAMs as the kit's black boxes)
=================================== =======================================
