stc_core-16: hold buffers on input paths split a long input net
==============================================================

Run stc_core-15's third round with one step added after the hold repair: each input path whose hold slack at SS was under 11 ps, with over 50 ps of setup slack, got a BUFx2 beside its register, so that the input ports would keep their hold against the reference of flat timing as well as the sign-off's (run stc_core-15: ``op_act[336]`` +5.4 ps in the sign-off, -0.5 ps flat at SS). Run by hand at 12 threads into the eco3 variant on run stc_core-11's second-round layout. No sign-off run was made: the flow's own timing of the final stage decided the run, and the step is not in the flow.

The round
---------

.. code-block:: text

   [INFO FLW-0916] ECO: input path to u_operand_skew.act_q[336]$_DFF_P_/D at 5.9 ps of hold at SS: eco_port_hold_123483 beside its register.
   [INFO FLW-0916] ECO: input path to u_operand_skew.act_q[334]$_DFF_P_/D at 8.6 ps of hold at SS: eco_port_hold_223484 beside its register.
   [INFO FLW-0916] ECO: input path to u_operand_skew.act_q[338]$_DFF_P_/D at 10.4 ps of hold at SS: eco_port_hold_323485 beside its register.
   [INFO FLW-0916] ECO: input path to u_operand_skew.act_q[380]$_DFF_P_/D at 10.9 ps of hold at SS: eco_port_hold_423486 beside its register.
   [INFO FLW-0980] ECO: 196 instances new, resized or moved, 0 removed; 391 nets touched.
   detailed route: 515 violations, then 112, 105, 0; the round 28 min
   [INFO FLW-0971] routed func slow: setup WNS 11.0 ps, TNS 0.0 ps; hold WNS -3.9 ps, TNS -3.9 ps
   [INFO FLW-0971] routed func fast: setup WNS 179.4 ps, TNS 0.0 ps; hold WNS -6.4 ps, TNS -6.4 ps

What it decided
---------------

- The buffer made ``op_act[336]`` worse, not better: -6.4 ps of hold at FF. Its input net, from the operand input's buffer ``wire7186`` (BUFx12f) to the new buffer beside the register, was touched and routed again, and came out at 20.1 fF against 35.1 fF to the register before, although the new buffer stands beside the register (its output net is 0.6 fF). The new route is shorter than the old one to nearly the same place, and the shorter wire took more delay off the path than the buffer added.
- A hold buffer on a long routed net changes that net's route as well, so in the last round it cannot be judged on the old wire. The step was dropped, and the flow stays at run stc_core-15's. The flat-timing miss at SS stays open.
