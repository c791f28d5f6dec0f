Interface
=========

This page lists what is seen at the ports and in the registers of
``mlse_top`` and ``mlse_tile``. The rules behind the decisions are in
:doc:`specification`. Budgets count from the mean clock arrival at the port
registers. The neighbouring blocks drive every top port with a
``BUFx4_ASAP7_75t_R`` and load it with 4 fF.

Top ports
---------

=======================  ====  =====  ========  =====  =====================
Port                     Dir   Width  Clock     Edge   Budget
=======================  ====  =====  ========  =====  =====================
``sym_data``             in    672    core_clk  north  360 ps input delay
``sym_valid``            in    1      core_clk  north  360 ps input delay
``dec_data``             out   192    core_clk  south  405 ps output delay
``dec_valid``            out   1      core_clk  south  405 ps output delay
``txb_in``               in    392    core_clk  west   450 ps input delay
``txb_out``              out   392    core_clk  east   450 ps output delay
``core_clk``             in    1                east
``core_rst_n``           in    1      async     east   active low
``pclk``                 in    1                east
``presetn``              in    1      async     east   active low
``psel``                 in    1      pclk      east   5 ns
``penable``              in    1      pclk      east   5 ns
``pwrite``               in    1      pclk      east   5 ns
``paddr``                in    12     pclk      east   5 ns
``pwdata``               in    32     pclk      east   5 ns
``prdata``               out   32     pclk      east   5 ns
``pready``               out   1      pclk      east   5 ns
``pslverr``              out   1      pclk      east   5 ns
``scan_en``              in    1      both      east   shift mode only
``test_mode``            in    1      static    east   1 in shift mode
``scan_in``              in    36     both      east   shift mode only
``scan_out``             out   36     both      east   shift mode only
=======================  ====  =====  ========  =====  =====================

Symbol ``i`` of a cycle is ``sym_data[7i+6:7i]`` and its decision is
``dec_data[2i+1:2i]``, ``L = 17 + LOOKAHEAD`` cycles later. Symbol 0 and
decision 0 are at the west end of their edges.

Tile ports
----------

``N = 10 + LOOKAHEAD``. Every input is registered inside the tile.

=================  ====  =====  ==========================================  =====
Port               Dir   Width  Meaning                                     Edge
=================  ====  =====  ==========================================  =====
``core_clk``       in    1      core clock                                  north
``rst_n``          in    1      synchronous reset, active low               north
``win_data``       in    7N     window, symbol ``j`` at ``[7j+6:7j]``       north
``win_valid``      in    1      window valid                                north
``ref_level``      in    128    reference levels, ``r[a][b]`` at 8(4a+b)    north
``ref_load``       in    1      load the reference register                 north
``mlse_en``        in    1      trellis clock enable                        north
``dfe_en``         in    1      DFE clock enable                            north
``sel_dfe``        in    1      output from the DFE when 1                  north
``scan_en``        in    1      scan shift enable, clock-gate test enable   north
``test_mode``      in    1      holds the reset inactive                    north
``scan_in``        in    2      scan chains                                 north
``out_dec``        out   12     six Gray-coded decisions                    south
``out_valid``      out   1      decisions valid                             south
``scan_out``       out   2      scan chains                                 south
=================  ====  =====  ==========================================  =====

APB registers
-------------

Addresses are byte offsets on ``paddr``. Bits 1 and 0 of the address are
ignored. Unlisted bits read 0 and ignore writes.

=======  =============  ======  ============  ===============================================
Offset   Name           Access  Reset         Fields
=======  =============  ======  ============  ===============================================
0x000    ``ID``         RO      0x4D4C0n01    [15:8] ``LOOKAHEAD`` (n), [7:0] version 1
0x004    ``CTRL``       RW      0x00000004    [1:0] ``MODE`` (0, 3 automatic, 1 trellis,
                                              2 DFE), [2] ``LMS_EN``
0x008    ``C0``         RW      0x00000010    [5:0] main cursor, unsigned
0x00C    ``C1``         RW      0x00000000    [13:0] tap accumulator, signed, 8 fractional
                                              bits; reads sign-extended to 32 bits
0x010    ``MARGIN``     RW      0x00000002    [3:0] margin around each threshold
0x014    ``WINDOW``     RW      0x000003FF    [15:0] count window, ``WINDOW + 1`` valid
                                              cycles
0x018    ``THRESH_LO``  RW      0x00000040    [19:0] DFE at or below this count
0x01C    ``THRESH_HI``  RW      0x00000100    [19:0] trellis at or above this count
0x020    ``STATUS``     RO      0x00000004    [0] ``sel_dfe``, [1] handover busy,
                                              [2] ``mlse_en``, [3] ``dfe_en``,
                                              [4] automatic target is the DFE
0x024    ``COUNT``      RO      0x00000000    [19:0] margin count of the last window
0x028    ``HANDOVERS``  RO      0x00000000    [15:0] to the trellis, [31:16] to the DFE,
                                              each wrapping
=======  =============  ======  ============  ===============================================

Every register but ``ID`` is in the core domain and is reached through the
clock-domain handshake. A write to a read-only register or to an unlisted
offset is ignored and ends with ``pslverr`` 1. A read of an unlisted offset
returns 0 with ``pslverr`` 1. ``ID`` answers with no wait state, also while
the core is in reset.

Requests that meet
------------------

==============================================  ===============================================
Case                                            Outcome
==============================================  ===============================================
APB write of ``C1`` in the cycle of an LMS      the write wins; that cycle's update is lost
update
Read of ``C1``, ``COUNT``, ``STATUS`` or        the snapshot taken in the core cycle that sees
``HANDOVERS`` while it changes                  the request: either the old or the new value,
                                                never a mix
``CTRL.MODE`` written during a handover         the running handover completes unchanged; the
                                                new mode is acted on from the cycle after it
                                                ends
Automatic target changes during a handover      as for ``CTRL.MODE``
Write of ``C0`` or ``C1`` during a handover     the new table is loaded into both detectors;
                                                the handover's timing is unchanged
Write of ``C0`` or ``C1`` that changes the      one ``ref_load``, held in the same cycle as the
table                                           new table register; a write that leaves the
                                                table alone loads nothing
Write of ``WINDOW`` during a window             takes effect at once: the window ends at the
                                                first valid cycle in which the cycles counted
                                                reach the new ``WINDOW + 1`` or more
Core-register access while the APB side sees    ends with ``pslverr`` 1 and has no effect,
the core in reset (Specification, APB, clock    except that a write which the core performed
domains and resets)                             in the last ``pclk`` cycle before its reset
                                                acted can also end with ``pslverr`` 1. Its
                                                effect then lasts only until the reset acts
Any access while ``presetn`` is synchronized    waits (``pready`` low) and completes after
low                                             the reset ends
==============================================  ===============================================
