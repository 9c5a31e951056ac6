Register ring
-------------

The register ring gives the ring master access to the configuration, status and error
words of the block. The chip's four instances sit on one 8-bit daisy-chained ring clocked
by ``ring_clk`` (100 MHz), each with its own node. The node is only transport: it lives in
the ``ring_clk`` domain, and the registers live in the core domain and reset with ``rst_n``.
One register access crosses between the two by a request and acknowledge handshake with
held data.

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - job
   * - ``register_ring``
     - both
     - the unit: node, two synchronizers, registers
   * - ``ring_node``
     - ``ring_clk``
     - frame receiver, forwarding, answer transmitter, ring side of the handshake
   * - ``config_regs``
     - ``clk``
     - configuration, status and error words, core side of the handshake

In this section ``ring_rst_n`` and ``rst_n`` mean the unit's synchronized resets. The
interface section on resets gives their delay from the block's ports. Cycles are
``ring_clk`` cycles unless they are called ``clk`` cycles.

Frames
~~~~~~

The frame format, the forwarding rules, the answers and the access time are in the
interface specification (Register ring).

Register map
~~~~~~~~~~~~

The register map, the access of every word and the outcome of a write that meets the
core's own updates are in the interface specification (Registers).

Handshake and crossing
~~~~~~~~~~~~~~~~~~~~~~

The node and the core meet at five signals.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - rule
   * - ``request``
     - node register
     - raised for an access, lowered once the answer is taken or at ring reset
   * - ``request_write``, ``request_address``, ``request_data``
     - node registers
     - written only while ``request`` is low, and last written a cycle before it rises
   * - ``acknowledge``
     - core register
     - raised with the answer, lowered once ``request`` is seen low
   * - ``answer_status``, ``answer_data``
     - core registers
     - loaded with the answer, never changed while ``acknowledge`` is high

Each side sees the other's level through ``sync_2ff`` (``u_request_sync`` in ``clk``,
``u_acknowledge_sync`` in ``ring_clk``). An access runs as follows.

#. The node raises ``request`` once the request frame is complete and the synchronized
   ``acknowledge`` is low.
#. The core sees ``request`` high and ``acknowledge`` low, takes the held request into its
   own registers, decodes the address in the next ``clk`` cycle, and in the one after does
   the write or the read, loads the answer and raises ``acknowledge``.
#. The node sees ``acknowledge`` high, takes the answer into its own registers, lowers
   ``request`` and sends the answer frame.
#. The core sees ``request`` low and lowers ``acknowledge``.

We use a four-phase handshake rather than toggles. A toggle cannot be given a reset value
without making an edge, and without one it stays unknown in a four-state simulation. A
falling request is never an access, so the node can lower it at its reset without making a
phantom transfer. The two synchronizers are not reset, so each side sees the other's true level
during its own reset. Neither side keeps a count of accesses, so no outcome depends on the
number of earlier accesses.

For signoff's crossings check the synchronizer entries are ``u_register_ring.u_node.request``
and ``u_register_ring.u_config.acknowledge``. The qualified entries are the held request
(``u_node.request_write``, ``request_address``, ``request_data``), taken by the core's
capture registers only while the synchronized ``request`` is high and ``acknowledge`` low,
and the answer (``u_config.answer_status``, ``answer_data``), taken by the node's
``response_*`` registers only while the synchronized ``acknowledge`` is high and the node
waits for it.

Without a ring reset the handshake makes no assumption on the two clocks. Across a ring
reset in mid-access it needs ``clk`` at 200 MHz or more, for two reasons.

* The core must have taken the held request before the node writes the next frame into the
  same registers. The core takes it at most three ``clk`` cycles after ``request`` rises,
  and the node can write again two cycles after that at the earliest (the reset edge and
  one more), which leaves room for ``clk`` above about 155 MHz.
* The node must see a late acknowledge of the dropped request before it raises the next
  one. The core raises ``acknowledge`` at most five ``clk`` cycles after ``request`` rises.
  The next request rises seven cycles after the first edge of the reset at the earliest,
  and the node then sees every acknowledge that rose within five cycles of that edge,
  which holds for ``clk`` above about 85 MHz.

Resets
~~~~~~

The outcome of each reset alone, for an access in flight and for an access in the first
cycle after the reset, is in the interface specification (Resets).
