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

A frame is six bytes on ``ring_in`` in six consecutive cycles with ``ring_in_valid`` high.
Data are sent least significant byte first.

.. list-table::
   :header-rows: 1

   * - byte
     - request
     - answer
   * - 0
     - ``{op[1:0], 2'b00, hop[3:0]}``
     - ``{2'b11, status[1:0], 4'h0}``
   * - 1
     - word address
     - word address of the request
   * - 2 to 5
     - write data, or zero for a read
     - read data, the data of a write, or zero

.. list-table::
   :header-rows: 1

   * - op
     - frame
   * - ``01``
     - read request
   * - ``10``
     - write request
   * - ``11``
     - answer
   * - ``00``
     - reserved, passed on unchanged by every node

.. list-table::
   :header-rows: 1

   * - status
     - meaning
     - data bytes
   * - ``00``
     - done
     - the word read, or the data written
   * - ``01``
     - the core was in reset, nothing was done
     - zero
   * - ``10``
     - busy, the node already had an access open, nothing was done
     - zero
   * - ``11``
     - unmapped: a read above 0x21, or a write to a word that is not writable, nothing was done
     - zero for a read, the data of the request for a write

Framing follows ``ring_in_valid`` alone. The first valid byte after a cycle with
``ring_in_valid`` low, or after the sixth byte of a frame, is byte 0 of a new frame. A cycle
with ``ring_in_valid`` low ends any frame, so a frame cut short (by a reset further up the
ring) is never joined to the next one. Bits [5:4] of byte 0 are not looked at and pass
through unchanged.

A node that sees a read or write request with hop 0 takes the frame and does not pass it
on. If that frame is cut short, the node drops it. Any other request goes out with its hop
count reduced by one, and answers and op ``00`` frames go out unchanged. Every byte that a
node passes on leaves on ``ring_out`` exactly one cycle after it came in, so gaps and cut
frames are kept. With four nodes, a request sent with hop 4 or more comes back to the ring
master with its hop count reduced by four, which tells the master that no node took it.

Answers and the shared ring_out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A node has at most one access open, from the first byte of its request until the last
byte of its answer has left. Its answer frame leaves as six consecutive bytes, and starts
only after a cycle in which both ``ring_in_valid`` and ``ring_out_valid`` were low, so it
never cuts into a frame that the node is passing on. While the node sends an answer (or a
busy answer), a frame for another node whose byte 0 arrives is dropped whole, because
``ring_out`` is in use and the node keeps no buffer.

When the ring master keeps one access outstanding at a time, the ring holds only the request
or its answer, so no frame ever meets an answer and no byte is lost. The master must leave
at least one idle cycle between its frames for the rules above to resynchronize a node
after a reset. A master that sends more has the following outcomes.

* A request for a node that has an access open is not done. The first such request gets
  an answer with status ``10`` (busy), its address and zero data. Further requests that
  arrive while that busy answer waits are dropped without an answer.
* If the answer to the open access and a busy answer are both waiting when the line falls
  idle, the answer to the access goes first.
* An answer waits as long as frames keep passing through the node, and a frame for
  another node that meets an answer being sent is dropped. The master sees no answer and
  must time out.

Access time
~~~~~~~~~~~

The table counts the cycles of one read or write, from the ``ring_clk`` edge at which the
first node takes byte 0 of the request to the edge at which the ring master takes the last
byte of the answer. It holds wherever the node sits on the ring of four, because the
request and its answer together pass every node once.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - request bytes 0 to 5 taken by the node
     - 6
   * - request raised, acknowledge through two synchronizer stages, answer taken
     - 4
   * - one output register in each of the four nodes
     - 4
   * - answer bytes 0 to 5 taken by the ring master
     - 6
   * - total
     - 20 (200 ns)

This needs the core to answer within one ``ring_clk`` cycle, which it does with ``clk``
above about 500 MHz (at most five ``clk`` cycles from request to acknowledge). With a slower ``clk``
the node waits for the core, and the access takes longer. The ring master may send the next
request in the cycle after the last answer byte.

Register map
~~~~~~~~~~~~

Word addresses are bytes. Every word is 32 bits.

.. list-table::
   :header-rows: 1

   * - address
     - word
     - access
     - after core reset
   * - 0x00 to 0x0F
     - configuration ``cfg[0]`` to ``cfg[15]`` (package names ``CFG_*``)
     - read, write
     - the defaults below
   * - 0x10 to 0x1F
     - status ``status[0]`` to ``status[15]`` (package names ``STAT_*``)
     - read
     - as the units reset them
   * - 0x20
     - error word: bit i is set by a pulse on ``error_pulses[i]`` and stays set
     - read, write ones to clear
     - 0
   * - 0x21
     - identity, 0x4552_4931 (``ERI1`` in ASCII)
     - read
     - 0x4552_4931
   * - 0x22 to 0xFF
     - none, status ``11``
     -
     -

.. list-table::
   :header-rows: 1

   * - word
     - default
     - meaning
   * - ``CFG_CTRL`` (0x00)
     - 0x0000_0000
     - detection off, NR carrier
   * - ``CFG_CARRIER`` (0x01)
     - 0x0000_0111
     - 273 PRBs, PUCCH region from PRB 0
   * - ``CFG_REGION`` (0x02)
     - 0x0000_0110
     - PUCCH region up to PRB 272
   * - 0x03 to 0x0F
     - the units' own defaults, 0 where a unit states none
     -

The defaults are one list, ``CFG_DEFAULT`` in ``rtl/config_regs.sv``, and ``CFG_DEFAULTS``
in the model's ``ring`` module. A write changes the word in the ``clk`` cycle in which the
core answers, before the answer leaves the node. A read takes the word in that cycle, so
a status counter is read as it stood then. Reads change nothing.

A write of ones to the error word clears those bits. A pulse on a bit in the same ``clk``
cycle as its clear leaves the bit set, so no event is lost. A write to a status word or
the identity, or to any unmapped address, changes nothing and is answered with status
``11``.

Configuration is static while detection is on. A write to another word while
``CFG_CTRL`` bit 0 is set takes effect at once and may disturb the symbol in progress. The
ring master should turn detection off, write, and turn it on again.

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

A core reset returns the configuration to its defaults (detection off) and clears the
error word. The node goes on passing frames. While ``rst_n`` is low the core acknowledges
every request at once with status ``01`` and does nothing. A ring reset returns the node to
idle and lowers ``request``. While ``ring_rst_n`` is low, ``ring_out_valid`` is low from the
first edge that sees it and no byte on ``ring_in`` is taken or passed on. The core's
registers and traffic do not notice a ring reset, and error pulses during it are kept.

.. list-table::
   :header-rows: 1

   * - reset alone
     - when
     - answer
     - access done
     - registers afterwards
   * - core
     - the request reaches the core while ``rst_n`` is low
     - ``01``
     - no
     - defaults
   * - core
     - ``rst_n`` falls after the core took the request, up to the ``clk`` cycle in which it
       would answer
     - ``01``
     - no
     - defaults
   * - core
     - ``rst_n`` falls after the core answered
     - as normal
     - yes
     - defaults
   * - core
     - the request reaches the core in the first ``clk`` cycle after ``rst_n`` rises, or
       later
     - as normal
     - yes
     - defaults with the write on top
   * - core
     - an access to another node, or a frame passing through this one
     - as normal
     - yes
     - unchanged
   * - ring
     - ``ring_rst_n`` falls before the last byte of the request
     - none
     - no
     - unchanged
   * - ring
     - ``ring_rst_n`` falls after the last byte of the request, before the last byte of
       the answer has left
     - none, or a cut answer that the master drops
     - if the request had reached the core
     - unchanged, or with the write
   * - ring
     - a frame is under way on ``ring_in`` when ``ring_rst_n`` rises
     - none
     - no
     - unchanged
   * - ring
     - byte 0 of a request comes in the first cycle after ``ring_rst_n`` rises, with
       ``ring_in_valid`` low in the last cycle of the reset
     - as normal
     - yes
     - with the write

A node leaving reset takes byte 0 in its first cycle only if ``ring_in_valid`` was low in
the last cycle of the reset. If it was high, a frame was under way, and the node ignores
every byte up to the next idle cycle, together with any frame joined to it without one.
Frames passing through a node when its ring reset starts are cut there, and the nodes after
it drop or pass on the cut frame as any other. The outcome of every case is the same after
an odd and after an even number of earlier accesses.

The model's ``ring`` module gives these cases as ``RESET_RULES`` for the case generator.
