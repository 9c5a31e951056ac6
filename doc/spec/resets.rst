The block has one reset for each clock domain. ``rst_n`` resets the core (every unit in
``clk``), and ``ring_rst_n`` resets the ring node (``ring_clk``). Both are asynchronous at
the ports. Each passes two flip-flops of its own clock (``reset_sync``) and then acts
synchronously. A domain is in reset at every rising edge of its clock from the third after
its reset pin falls up to the second after the pin rises, and runs normally from the third
edge after the pin rises. The figures below that speak of reset count from these edges, and
"the core is in reset" or "the node is in reset" means such an edge of its clock.

At power-up both resets must be low together for at least eight ``ring_clk`` cycles and
eight ``clk`` cycles. The ring node's request then settles low and the core's acknowledge
follows it, so the two sides start in step. Later the two resets may fall and rise in any
order and may overlap. Each domain then follows its own rules below, and an access that is
open in the node when the node enters reset gets no answer.

Ports in reset
~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. On ``s_llr`` and
``m_rpt`` a transfer completes at a ``clk`` edge only if the core is in reset neither at
that edge nor at the edge before, so the first transfer after a reset can complete at the
second edge at which the core runs. ``s_re_tready`` is a register that follows the reset one
edge late. It is low in each cycle that begins at an edge at which the core is in reset, so
a beat can be taken at the first edge in reset, but not at the first edge at which the core
runs. Such a beat leaves on ``m_fwd`` as usual but is not taken in for detection, because the
forward path has no reset and the rest of the RE path is in reset.

.. list-table::
   :header-rows: 1

   * - port
     - core reset alone
     - ring reset alone
   * - ``s_re_*``
     - ``s_re_tready`` is low one cycle behind the reset, as stated above
     - no effect
   * - ``m_fwd_*``
     - every accepted beat still leaves three cycles later, and no other beat is sent
     - no effect
   * - ``s_llr_*``
     - ``s_llr_tready`` is low as stated above, and the first beat after reset is a header
     - no effect
   * - ``m_rpt_*``
     - ``m_rpt_tvalid`` is low as stated above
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
it. The outcome for a ring access in flight at either reset, and for an access that starts
at the first edge after either reset ends, is in the table of ring accesses below.

The first transfer after a reset needs no pause. A beat offered on ``s_re`` or ``s_llr`` in
the first cycle with its ready high is taken at the end of that cycle, and a ring frame whose byte 0 arrives at the
first ``ring_clk`` edge at which the node runs (the third after ``ring_rst_n`` rises) is
taken, provided ``ring_in_valid`` was low at the edge before.

Traffic cut by a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset in mid-traffic forgets everything that the core holds, and nothing of it is
reported afterwards.

* A report whose header beat was accepted before the reset loses its payload beat. The next
  beat on ``m_rpt`` is the header of a new report, so a receiver must drop a header that is
  followed by another header.
* An LLR codeword cut by the reset is forgotten. The first beat taken after the reset is
  read as a header. If the source goes on with the cut codeword, that beat is normally a
  malformed header, and it is dropped with every beat up to and including the next
  ``tlast`` and counted, as stated for ``s_llr``.
* RE beats accepted before the reset still leave on ``m_fwd``. The RE delay is empty after
  the reset and writes nothing until detection is turned on and a symbol starts.
* Every status word but the noise floor (0x11, all ones until the floor is loaded) and the
  error word are 0 after the reset, and every report, format 2
  job, LTE format 2 capture, soft-bit codeword and decode in progress is dropped without a
  count.

Ring accesses at a reset
~~~~~~~~~~~~~~~~~~~~~~~~

A core reset returns the configuration to its defaults (detection off) and clears the
error word. The node goes on passing frames. While the core is in reset it acknowledges
every request at once with status ``01`` and does nothing. A ring reset returns the node to
idle and drops its open access. From the first ``ring_clk`` edge at which the node is in
reset to the last one, ``ring_out_valid`` is low in the cycle after the edge and no byte on
``ring_in`` is taken or passed on. Bytes at the first two edges after ``ring_rst_n`` falls
are still handled as usual. The core's registers and traffic do not notice a ring reset,
and error pulses during it are kept.

A request reaches the core at the second or third ``clk`` edge after the ``ring_clk`` edge
that follows its last byte, because the node raises its request at that edge and the core
sees it through two flip-flops. In the table "before" and "after" refer to these edges.

.. list-table::
   :header-rows: 1

   * - reset alone
     - when
     - answer
     - access done
     - registers afterwards
   * - core
     - the request reaches the core at an edge at which the core is in reset
     - ``01``
     - no
     - defaults
   * - core
     - the core enters reset after it took the request, up to the ``clk`` edge at which it
       would answer
     - ``01``
     - no
     - defaults
   * - core
     - the core enters reset after it answered
     - as normal
     - yes
     - defaults
   * - core
     - the request reaches the core at the first edge at which the core runs (the third
       after ``rst_n`` rises), or later
     - as normal
     - yes
     - defaults with the write on top
   * - core
     - an access to another node, or a frame passing through this one
     - as normal
     - yes
     - unchanged
   * - ring
     - the node enters reset before it takes the last byte of the request
     - none
     - no
     - unchanged
   * - ring
     - the node enters reset after it took the last byte of the request, before the last
       byte of the answer has left
     - none, or a cut answer that the master drops
     - if the request had reached the core
     - unchanged, or with the write
   * - ring
     - a frame is under way on ``ring_in`` when the node starts to run
     - none
     - no
     - unchanged
   * - ring
     - byte 0 of a request comes at the first edge at which the node runs (the third after
       ``ring_rst_n`` rises), with ``ring_in_valid`` low at the edge before
     - as normal
     - yes
     - with the write

A node leaving reset takes byte 0 at its first running edge only if ``ring_in_valid`` was
low at the last edge of the reset. If it was high, a frame was under way, and the node neither
takes nor passes on any byte up to the next idle cycle, together with any frame joined to it
without one.
Frames passing through a node when its ring reset starts are cut there, and the nodes after
it drop or pass on the cut frame as any other. The outcome of every case is the same after
an odd and after an even number of earlier accesses.

The model's ``ring`` module gives these cases as ``RESET_RULES`` for the case generator.
