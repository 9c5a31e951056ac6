The block has one reset for each clock domain. ``rst_n`` resets the core (every unit in
``clk``), and ``ring_rst_n`` resets the ring node (``ring_clk``). Both are asynchronous at
the ports. Each passes two flip-flops of its own clock (``reset_sync``) and then acts
synchronously. A domain is in reset at every rising edge of its clock from the third after
its reset pin falls up to the second after the pin rises, and runs normally from the third
edge after the pin rises. The figures below that speak of reset count from these edges.

At power-up both resets must be low together for at least eight ``ring_clk`` cycles and
eight ``clk`` cycles. The ring node's request then settles low and the core's acknowledge
follows it, so the two sides start in step.

Ports in reset
~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - port
     - core reset alone
     - ring reset alone
   * - ``s_re_*``
     - ``s_re_tready`` is low, one cycle behind the reset (RE ingress and forward path), and
       no beat is accepted
     - no effect
   * - ``m_fwd_*``
     - every accepted beat still leaves three cycles later, and no other beat is sent
     - no effect
   * - ``s_llr_*``
     - ``s_llr_tready`` is low in reset and in the cycle after, and the first beat after
       reset is a header
     - no effect
   * - ``m_rpt_*``
     - ``m_rpt_tvalid`` is low in reset and in the cycle after
     - no effect
   * - ``ring_in``, ``ring_out``
     - frames are passed on as usual, and a request for this node is answered with status
       ``01`` and not performed
     - ``ring_out_valid`` is low and nothing on ``ring_in`` is taken or passed on
   * - registers
     - configuration at its defaults with detection off, error word cleared
     - no effect

A core reset alone returns every unit to its reset state, as each unit's section states,
and the configuration to its defaults, so detection is off until the ring master turns it
on again. The ring keeps running. A ring reset alone drops the access that the node has
open, and the core with its configuration, status, error word and traffic does not notice
it. The register ring unit states the outcome for an access in flight at either reset and
for an access that starts in the first cycle after either reset ends.

The first transfer after a reset needs no pause. A beat offered on ``s_re`` or ``s_llr`` in
the first cycle with its ready high is taken, and a ring frame whose byte 0 arrives at the
first ``ring_clk`` edge at which the node runs (the third after ``ring_rst_n`` rises) is
taken, provided ``ring_in_valid`` was low at the edge before.
