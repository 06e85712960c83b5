A0 layout against the B0 budgets
================================

The routed A0 top (run 11) was timed with the B0 port budgets, request inputs 470 ps and prediction
outputs 520 ps, every other constraint as in ``constraints/bpu_func.sdc``. ``tests/b0_budgets.tcl``
writes that SDC itself from the A0 file and reads the parasitics that the sign-off run extracted
(``make b0-budgets``; here ``build/signoff/bpu.partial``, the timing run of run 11). Each corner runs
in a session of its own.

============ ============= ============ =============================================================
Corner       Setup (ps)    Hold (ps)    Worst setup path
============ ============= ============ =============================================================
Slow         +44.8         +28.7        ``req_addr[8]`` to ``u_predict.s0_addr_q[8]``
Fast         +277.0        +9.4         
============ ============= ============ =============================================================

The prediction outputs keep 84.5 ps at B0 (``req_ready``) and ``pred_valid`` 227.7 ps, so the ECO's
work lies on the request inputs, whose S0 registers have 44.8 ps left. Run 10, before the trunk was
shortened, read +12.2 ps on the same path. Hold does not depend on the budgets' maximum values and
reads as in A0.

The check was seen to fail once: with the request budget set to 570 ps in a copy of the script it
read -55.2 ps and exited 1 (``FAIL B0 budgets at the slow corner``).
