..
   ============================================================================
   handoff_view_timing.rst  Port timing of the hand-off views
   ============================================================================

=================================
Port timing of the hand-off views
=================================


1 Cause
=======

Release 2.1's hand-off timing check failed on the hold of ``in0_valid`` to
``in3_valid`` at every corner, with the views 20 to 64 ps under sign-off's
figure. Each port was compared with sign-off's slack of that port, which
sign-off records only where the port starts the worst path of an endpoint.
A view's arc is the port's worst path over all of its endpoints. In release
2.1 ``in<p>_valid`` also reaches the word gates' enables and the input word
registers' load selects, and sign-off's records name the word gate's enable
as the only hold endpoint of ``in0_valid`` at SS:

::

    slack  min  hold  0  0.476819  g_stager[0].u_stager.g_word[0].u_word_gate.u_cell/ENA  in0_valid
    slack  min  hold  0  0.521551  g_stager[0].u_stager.g_word[1].u_word_gate.u_cell/ENA  in0_valid
    slack  min  hold  0  0.241213  g_stager[0].u_stager.input_valid$_DFF_P_/D  u_iclk_reset_sync.second_stage$_DFF_P_/QN

The worst hold path into ``input_valid`` starts at the reset synchronizer,
so the path from ``in0_valid`` to that register has no record. The fault
was the comparison's, not the view's.


2 Trace of ``in0_valid`` at SS
==============================

The worst hold path of ``in0_valid`` was timed in the wrapper of the view
and in the reference session on sign-off's netlist, extraction and
constraints of release 2.1 (layout of run signoff-ba7109b). The lines of
both reports are given below, in ps.

::

    reference session, worst path from in0_valid over all endpoints
       440.3   g_stager[3].u_stager.g_entry[9].data[6]$_DFF_P_/CLK   (reference pin, early)
       865.3 v input external delay
       870.2 v in0_valid (in)
       891.2 v input3348/Y (BUFx6f_ASAP7_75t_SL)
       943.7 v g_stager[0].u_stager.input_valid$_DFF_P_/D
       522.4 ^ g_stager[0].u_stager.input_valid$_DFF_P_/CLK
         8.0     clock uncertainty
         0.0     clock reconvergence pessimism
         1.8     library hold time
       411.5     slack (MET)

    reference session, path that sign-off records
       898.9 ^ g_stager[0].u_stager.g_word[0].u_word_gate.u_cell/ENA (ICGx8DC_ASAP7_75t_R)
       455.9 ^ g_stager[0].u_stager.g_word[0].u_word_gate.u_cell/CLK
         8.0     clock uncertainty
       -41.8     library hold time
       476.8     slack (MET)

    view in the wrapper
       865.3 v input external delay
       869.6 v in0_valid (in)
         8.4 ^ iclk (in)
         8.0     clock uncertainty
         0.0     clock reconvergence pessimism
       440.8     library hold time
       412.4     slack (MET)

The terms compare as follows.

====================  ==========================  ===========================
Term                  Sign-off's record           View and session
====================  ==========================  ===========================
Endpoint              word gate enable (``ENA``)  ``input_valid`` data pin
Check                 clock gating hold, -41.8    flop hold, 1.8 ps
Clock at endpoint     455.9 ps                    522.4 ps
CRPR                  0 (port launch)             0 (port launch)
Derates               0.95 early, 1.05 late       0.95 early, 1.05 late
Edge                  rising data, rising clock   falling data, rising clock
Slack                 476.8 ps                    411.5 ps (session), 412.4
                                                  ps (view)
====================  ==========================  ===========================

The view is within 0.9 ps of the session's worst path, so the check now
compares each view with the session's worst path of each port over all of
its endpoints, and the session with every port path that sign-off records.


3 The wider comparison
======================

With every input and output port compared at every corner (1,094 checks a
view), the views of releases 1.3, 2.0 and 2.1, written from the build of
run signoff-ba7109b, fail on 7 to 213 checks a corner. Every failing check is pessimistic, in setup and hold alike, and
the view of ``in0_vector[13]`` at SS reads 9.6 ps under the session on
both sides (setup 141.1 ps against 150.7 ps, hold 396.4 ps against 406.0
ps). The path was timed in the view writer's own session, on the same
layout of run signoff-ba7109b, its extraction and its constraints, with the port's delay at zero and the
view's slews:

::

    view writer's timer                             sign-off's timer (session)
    rise  input3353/Y         52.8                  rise  input3353/Y         52.3
          wire to _4644_/A2   15.4                        wire to _4644_/A2   15.4
          _4644_/Y            37.2  (AO32x1)              _4644_/Y            27.2
    fall  input3353/Y         42.6                  fall  input3353/Y         42.2
          wire to _4644_/A2   13.4                        wire to _4644_/A2   13.4
          _4644_/Y            20.6  (AO32x1)              _4644_/Y            30.8

The view's hold constraint of 455.7 ps at the wrapper's slews equals the
view writer's own slack of that path, so the model is written as its timer
times the layout. The timers agree on every wire and on the buffer and
differ on one cell, ``g_stager[0].u_stager._4644_``, an AO32x1 whose A2
and A3 share the net of ``in0_vector[13]``. Synthesis left such a cell at
every input word bit of the stagers and every held word bit of the
register bridge. At SS, 11 of the 11 failing checks of release 1.3, 132 of
132 of release 2.0 and 212 of 213 of release 2.1 have their worst path
through a cell with two inputs on one net. The passing checks of release
1.3 within 1 ps of the session mostly have none (365 of 449), while those
of release 2.0 mostly have one (354 of 358), so the count shows the class but not the size of each
difference.

``make view-timer-case`` times one AO32x1 with A2 and A3 on one input
beside the same cell on separate inputs (run at commit 30f8f4e). The view writer's timer and
OpenSTA agree on the separate cell and differ on the shared one by -17.85
ps (fall, early) and +8.20 ps (rise, late) at SS. The paths of
``in<p>_valid``, ``out<p>_ready`` and ``reg_req`` that fail in hold enter
these cells at another input, and the case does not show a difference
there, so their mechanism is not established.


4 Trials
========

Three other ways of writing the views were tried on release 2.1's layout
of run signoff-ba7109b and compared with the session by the new check at
SS. None was kept.

==============================================  =================  ================
View                                            Checks over 5 ps   View - session
==============================================  =================  ================
As delivered                                    213                -15.6 to +1.1
Libraries without conditional arcs beside a     212                -9.5 to +14.7
default arc, as a run-time copy
Model writer of sign-off's timer, from the DEF  927 of 1,078       -7.8 to +57.8
Delivered, derates taken off                    555                -5.3 to +30.2
==============================================  =================  ================

The view writer's delay calculator is the same as sign-off's already, and
it refuses the other. The last row only shows that the derates are built
into the view's checks once, as they must be.


5 Results
=========

The compared checks before and after are listed below, on the views of the
layouts of run signoff-ba7109b. Before is the check of commit 231275b,
after is the check of this change.

=======  ======  ==================================  ===============================
Release  Corner  Before: compared, over 5 ps,        After: compared, over 5 ps,
                 without a figure                    view - session
=======  ======  ==================================  ===============================
1.3      SS      987, 0, 107                         1,094, 11, -16.4 to +3.2 ps
1.3      TT      987, 0, 107                         1,094, 8, -11.4 to +2.5 ps
1.3      FF      987, 0, 107                         1,094, 7, -8.3 to +2.5 ps
2.0      SS      539, 0, 555                         1,094, 132, -14.3 to +1.6 ps
2.0      TT      539, 0, 555                         1,094, 103, -10.1 to +0.7 ps
2.0      FF      539, 0, 555                         1,094, 47, -7.3 to +0.5 ps
2.1      SS      543, 4, 551                         1,094, 213, -15.6 to +1.1 ps
2.1      TT      543, 4, 551                         1,094, 179, -11.2 to +0.7 ps
2.1      FF      543, 4, 551                         1,094, 163, -7.9 to +0.5 ps
=======  ======  ==================================  ===============================

Run signoff-4027733 rebuilt the same layouts byte for byte, and its views
give the same figures at every corner and in every release. In every
session the port paths of sign-off's records (1,052 a corner in
release 1.3, 1,264 in 2.0 and 1,280 in 2.1) came within 0.001 ps of
sign-off. The four ``in<p>_valid`` hold misses of the old check pass. The
misses that remain stand in ``signoff/pending`` as one row of the
project's own, and the Siquijor-HVX Integration Notes, section 8, say how
a chip timer treats them.


6 Not run
=========

The views were not written by any timer other than the three above. The
mechanism of the valid, ready and request hold differences was not traced
inside the view writer, whose code is not available.
