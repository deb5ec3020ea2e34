Run p3: state encodings kept
============================

Run p2's revision B failed one sign-off check, ``rtl``, on registers that it
found no partner for: the calendar's search state machine and slice 3's
sequencer, which the flow's synthesis had recoded one-hot (see
``runs/p_issue23``). Run p3 is the same RTL (0d0525e) laid out with synthesis
keeping every state register in its RTL encoding (``SYNTH_ARGS = -nofsm``,
commit c3a5968), by ``make final`` at 12 threads on the same floorplan.

The rtl check on unplaced netlists
----------------------------------

Each trial ran ``signoff run ... --only rtl`` with its own ``--out`` on a
netlist read into ``2_1_floorplan.odb`` (no placement), on 26 December:

===============================================  ==========  ======  ==========================================
RTL against netlist                              Recoding    Result  Notes
===============================================  ==========  ======  ==========================================
revision B, p2's final (rerun of the record)     one-hot     fail    4909 registers, 494 s, as in both records
revision B, its flow synthesis                   one-hot     pass    682 s
revision A, p2's flow synthesis                  one-hot     fail    14 RTL and 27 netlist registers without
                                                                     partner (search state, ``rr_q``), 515 s
revision B, a synthesis with ``-nofsm``          kept        pass    4 of 33,984 points on random cycles, 262 s
===============================================  ==========  ======  ==========================================

Revision A's rtl check passes on p2's final netlist and fails on p2's
synthesised one, and revision B's the other way round. The partnering of
recoded state machines passes or fails with small changes of the netlist; a
netlist that keeps the RTL's encodings passed at once. Two further trials,
revision A's RTL against revision B's final netlist and the reverse, fail as
they must (their functions differ) and also leave the recoded machines
without partners.

With binary encodings the register unit's write enable is a NAND3 of
``host_write``, ``state[0]`` and an inverter of ``state[1]``, so
``eco/revb/eco.tcl`` now decodes EXECUTE from both state bits (c3a5968). It
found every gate on p3's placement in a trial (``ECO_STOP=global_route``).

Flow
----

==========================  ===========  ===========
Flow stage, slow corner     p2           p3
==========================  ===========  ===========
Placement, ideal clocks     -0.029 ns    -0.160 ns
Clock tree, repaired        +0.001 ns    +0.005 ns
Global route, repaired      -0.806 ns    -0.823 ns
Detailed route              -0.518 ns    -0.753 ns
After two repair rounds     +0.101 ns    +0.102 ns
Final setup, slow           +0.059 ns    +0.101 ns
Final hold, slow / fast     0.273/0.086  0.192/0.022
==========================  ===========  ===========

At placement the slices' ``expected_q`` loop now starts at the binary
``seq_state`` flops, two gates deeper than from a one-hot bit (-0.160 ns at
``u_slice1.g_stream[4].g_present.expected_q[15]``); the tree and repair
closed it. Detailed routing took 2,365 s with 11 violations left to the
repair rounds, which ended with none. Utilisation is 63.0% (open, as
before), with 227 spare clusters at 2.05% of the cell area and the farthest
cell 100.3 µm from one. The chains hold 720 or 721 flops on ``core_clk`` and
60 on ``hclk``, 3 and 2 fewer than p2's, since the encodings take fewer
flops. Synthesis gives 84,471 cells (p2: 84,581).

Sign-off of revision A
----------------------

``signoff run signoff/oru.toml --record`` on p3 (12:53 to 13:22 UTC) ended
**SIGNOFF PASS**, 29 checks passed (``signoff_a.txt``)::

  setup/func/slow_1p08V_125C    0.10107 ns, u_slice1.seq_state[2] to u_slice1.g_stream[4].g_present.expected_q[15]
  hold/func/fast_1p32V_m40C     0.021913 ns, u_slice2.desc_seq[5] to u_bank2.u_macro/A_DIN[0]
  setup/shift/slow_1p08V_125C   4.4122 ns
  recovery/func/fast_1p32V_m40C 4.3952 ns, hresetn to u_host_rst_sync.meta_q
  removal/func/fast_1p32V_m40C  0.18089 ns, hresetn to u_ahb.hresp
  setup/bist/fast_1p32V_m40C    2.6409 ns, bist_mode to u_bist.bist_result[5]
  ir drop/VSS                   0.11117 %, 1.33 mV
  power total                   65.77 mW

``rtl`` passed with 4 of 33,981 compare points on random cycles (the AHB
address and command address bits, as before). The own checks on p3's final
database passed: floorplan 7 items with utilisation open (fault cases 7 of
7), scan shift through all 16 chains (fault cases pass), and the four-state
reset check on ``6_final.v`` with either reset first (fault cases pass).

``make handoff-reference`` found, nearest the mean arrivals:

======  ==============================================  ==================================
Corner  core_clk                                        hclk
======  ==============================================  ==================================
slow    ``u_bank0.a_dout_q[25]`` (2.090 ns)             ``u_ahb.hrdata[4]`` (0.419 ns)
typ     ``u_slice3.g_stream[0].g_present.head_q[10]``   ``u_ahb.hrdata[10]`` (0.262 ns)
        (1.326 ns)
fast    ``u_slice3.g_stream[0].g_present.head_q[10]``   ``u_ahb.req_toggle`` (0.175 ns)
        (0.889 ns)
======  ==============================================  ==================================

The hand-off SDCs take these, now with a host reference per corner as well.

Revision B
----------

``make revb`` ran ``eco/revb/eco.tcl`` on p3's final database. The credit fix
found the same gate forms as on p2 (two A21O last gates), and the STATUS read
took EXECUTE from ``state[0]`` and not ``state[1]``. The first try ended with
an antenna left on ``net38543`` (the command word's bit 3, 808 µm to the
flag's MUX2): ``place38542/A`` read a cumulative Metal4 ratio of 360.09
against 200 in all three rounds, since the rounds added donors at the MUX2's
end and the wire that breaks the rule reaches that buffer's gate before the
driver, and the script saved the database anyway. With e3e86c1 a violating
pin of a cell that is not a spare takes the two inverters of the free cluster
nearest it (``spare_14``, 62.2 µm away), and round 2 found no antenna; the
script now stops if any is left after three rounds. The fix changed 151
nets, used 14 of the 227 clusters and took 1,200 s; the final stage read
+0.045 ns setup slow and +0.022 ns hold fast.

A ``make revb-signoff`` had been started on the first try. Its sign-off was
stopped by hand, but the make went on to its own checks, whose targets
rebuilt the same database in parallel with the second try. Both databases
and the sign-off begun on them were discarded, and revision B was built once
more alone (14:08 to 14:33 UTC) before its sign-off.

``signoff run signoff/oru_revb.toml --record`` (14:45 to 15:06 UTC) ended
**SIGNOFF PASS**, 30 checks passed (``signoff_b.txt``)::

  setup/func/slow_1p08V_125C  0.044962 ns, u_matcher.bank_grant_local[12] to u_matcher.credit_ok_q[7]
  hold/func/fast_1p32V_m40C   0.021914 ns
  setup/shift/slow_1p08V_125C 4.4119 ns
  frozen                      7 items, 0 changes
  rtl                         7 of 7 items, 4 of 33,984 points on random cycles

Coverage is 98.41% of lines and 97.62% of branches, and 28 of 30 and 20 of
20 mutants are killed. The own checks on revision B passed: the XOR of the 11
layers below Metal1 identical (fault cases), floorplan 7 items with
utilisation open (fault cases), scan shift through all 16 chains and the
four-state reset check on ``6_final.v``.

Views
-----

``make views``, ``make revb-views`` and ``make check-views
check-faults-views`` on p3: 35 of 35 items and fault cases 5 of 5. The
models are at or below the netlist at every corner: at the slow corner the
input hold reads 0.3546 ns through revision A's model against 0.3636 ns
through the netlist, and the output hold 0.0901 against 0.2944 ns. ``make
check-handoff-sdc`` gives the project SDC's figures in all six mode and
corner pairs.

On p2's views the slow model's input hold had been 0.0036 ns above the
netlist's (0.3353 against 0.3317 ns, at ``desc_data[48]``). Timing p2's
netlist with and without the hand-off driver on ``core_clk`` showed the
cause: the driver into the routed 0.15 pF input wire brings the root
buffer's input to 0.136 ns (late) with a 0.19 ns slew, where the model,
written from an ideal edge at the pin, has 0.054 ns and 0.10 ns, and its
root buffer is 0.04 ns faster. Behind the wrapper the same driver into the
model's lumped 0.16 pF gives 0.102 ns, so the capture clock through the
model was 0.020 ns early, more than the 5 ps clock-pin margin covers.
