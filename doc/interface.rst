Eridanus-UCI interface
======================

This is what is seen at the ports and in the registers of ``eridanus``. A bench that
drives the ports as stated here and compares with the reference model must pass.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1474.56 MHz in operation, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable; 0 in operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - ``clk``, ``ring_clk``
     - scan chains 0 to 14 (``clk``) and 15 (``ring_clk``)
   * - ``s_re_tdata[63:0]``
     - in
     - 64
     - ``clk``
     - RE of both antennas: ``[15:0]`` antenna 0 I, ``[31:16]`` antenna 0 Q,
       ``[47:32]`` antenna 1 I, ``[63:48]`` antenna 1 Q
   * - ``s_re_tuser[23:0]``
     - in
     - 24
     - ``clk``
     - ``[6:0]`` slot, ``[10:7]`` symbol, ``[19:11]`` PRB, ``[23:20]`` reserved (forwarded)
   * - ``s_re_tlast``
     - in
     - 1
     - ``clk``
     - last RE of the symbol
   * - ``s_re_tvalid``, ``s_re_tready``
     - in, out
     - 1
     - ``clk``
     - ``tready`` is low only while the core is in reset
   * - ``s_llr_tdata[63:0]``
     - in
     - 64
     - ``clk``
     - header beat, then eight signed 8-bit LLRs a beat, LLR ``8b+j`` in ``[8j+7:8j]``
   * - ``s_llr_tlast``, ``s_llr_tvalid``, ``s_llr_tready``
     - in, in, out
     - 1
     - ``clk``
     - ``tlast`` on the last beat of a codeword; backpressured
   * - ``m_fwd_tdata[63:0]``, ``m_fwd_tuser[23:0]``, ``m_fwd_tlast``, ``m_fwd_tvalid``
     - out
     - 90
     - ``clk``
     - the accepted ``s_re`` beats, unchanged, exactly 3 cycles later; no backpressure
   * - ``m_rpt_tdata[63:0]``, ``m_rpt_tlast``, ``m_rpt_tvalid``, ``m_rpt_tready``
     - out, out, out, in
     - 67
     - ``clk``
     - reports, two beats each; backpressured
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low, synchronized inside
   * - ``ring_in[7:0]``, ``ring_in_valid``
     - in
     - 9
     - ``ring_clk``
     - ring bytes from the previous node
   * - ``ring_out[7:0]``, ``ring_out_valid``
     - out
     - 9
     - ``ring_clk``
     - ring bytes to the next node

RE forward path
---------------

Every beat accepted on ``s_re`` (``tvalid`` and ``tready`` high) appears on ``m_fwd`` three
``clk`` cycles later with the same ``tdata``, ``tuser`` and ``tlast`` and with ``tvalid``
high. In every other cycle ``m_fwd_tvalid`` is low and the other forward outputs are
undefined. The forward path has no enable, no backpressure and no dependence on
configuration, detection or overflow.

Reports
-------

A report is two beats on ``m_rpt``, header then payload, with ``tlast`` on the payload
beat. The order of reports is free: the bench matches them as a set against the model.
Reports are described in the candidates and reports unit.

Register ring
-------------

The register ring and its frames are described in the register ring unit.

Resets
------

The rules for each reset alone are stated in the register ring unit and summarized here.

.. include:: spec/resets.rst
