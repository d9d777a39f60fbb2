Cavy-RF interface
=================

This document lists what is seen at the ports and registers of ``cavy_rf``
and of its slice partition ``cavy_slice``. Field layouts of clause words, the
order rules and the latencies are given in the specification (Cavy-RF
specification), and are not repeated here.

Every valid/ready port transfers at a rising edge of its clock at which both
valid and ready are high. Valid, once high, may not fall and the data may not
change until the transfer. Ready may change at any time.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.35 GHz
   * - ``clk_fabric``
     - in
     - 1
     -
     - L2 pass-through clock, 1.0 GHz
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock, 100 MHz
   * - ``rst_core_n``, ``rst_fabric_n``, ``rst_reg_n``
     - in
     - 1 each
     - own clock
     - active-low resets, synchronized inside
   * - ``disp_valid``, ``disp_ready``
     - in, out
     - 1
     - core
     - clause word handshake
   * - ``disp_clause``
     - in
     - 128
     - core
     - clause word
   * - ``alu_operand``
     - out
     - 6144
     - core
     - operands, lane l slot j at bits ``384 l + 32 j`` upward
   * - ``alu_op_valid``
     - out
     - 4
     - core
     - bit s: slice s drives a bundle's operands this cycle
   * - ``alu_result``
     - in
     - 2048
     - core
     - results, lane l component k at bits ``128 l + 32 k`` upward
   * - ``alu_res_valid``
     - in
     - 4
     - core
     - bit s: slice s results valid this cycle
   * - ``tex_valid``, ``tex_ready``
     - in, out
     - 1
     - core
     - texture beat handshake
   * - ``tex_data``
     - in
     - 512
     - core
     - one component, lane l at bits ``32 l`` upward
   * - ``tex_tag``
     - in
     - 24
     - core
     - ``{14'b0, wave, reg, comp}``
   * - ``exp_valid``, ``exp_ready``
     - out, in
     - 1
     - core
     - export beat handshake
   * - ``exp_data``
     - out
     - 512
     - core
     - one component, lane l at bits ``32 l`` upward
   * - ``l2_in``
     - in
     - 576
     - fabric
     - L2 return bus from the west
   * - ``l2_out``
     - out
     - 576
     - fabric
     - ``l2_in`` two edges later, to the east
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1
     - reg
     - four-phase register access handshake
   * - ``reg_write``
     - in
     - 1
     - reg
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 16
     - reg
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32
     - reg
     - write and read data
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift: bypasses reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``TOP_SCAN_PORTS``
     - shift
     - scan chains of the top and of the four slices

The ALU-edge pin order, lanes 0 to 15 from west to east with each lane's 512
pins contiguous, is the table in ``constraints/alu_edge_pins.tsv``. Slice *s*
drives ``alu_operand[1536 s +: 1536]`` and ``alu_op_valid[s]`` and takes
``alu_result[512 s +: 512]`` and ``alu_res_valid[s]``. ``alu_op_valid`` is
high for exactly one cycle per bundle, on all four bits together, and
``alu_operand`` may change in any cycle in which it is low.

Register port
-------------

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable. The block raises ``reg_ack``; ``reg_rdata`` is valid
while ``reg_ack`` is high and is zero after a write. The master lowers
``reg_req`` and holds its other inputs until then, and the block lowers
``reg_ack``. A new request may be raised once ``reg_ack`` is low.

.. list-table:: Registers (32 bits, byte addresses)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``id``
     - RO
     - 0x43415659
     - block identity
   * - 0x0004
     - ``status``
     - RW1C
     - 0
     - bit 0 ``tex_tag_error``, bit 1 ``bad_clause``; sticky
   * - 0x0008
     - ``scratch``
     - RW
     - 0
     - free for software
   * - 0x0010
     - ``bundle_count``
     - RO
     - 0
     - ALU bundles delivered to the ALU edge, wrapping
   * - 0x0014
     - ``tex_beat_count``
     - RO
     - 0
     - texture beats accepted, those with a wrong tag included, wrapping
   * - 0x0018
     - ``export_beat_count``
     - RO
     - 0
     - export beats sent, wrapping
   * - 0x001C
     - ``gm_load_latency``
     - RO
     - 0
     - cycles from the last group memory load's issue to its bank write.
       Window reads do not change it.
   * - 0x0100
     - ``port_status``
     - RW1C
     - 0
     - bit 0 ``aborted``: an access was cut by a core reset; kept in the
       ``clk_reg`` domain
   * - 0x8000 to 0xFFFC
     - group memory window
     - RW
     - undefined
     - dword ``reg_addr[14:2]`` of the group memory

All core-domain registers are cleared by a core reset. ``port_status`` is
cleared only by ``rst_reg_n``. Other addresses read zero and ignore writes.
Writes to read-only registers are ignored.

Requests that meet on one address or resource
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two lanes of one group memory load on one dword
     - both read the same value
   * - two lanes of one group memory store on one dword
     - the higher-numbered lane's data is written
   * - a load after an older store to the same dword, same or other
       wavefront
     - the load sees the store (group memory words complete in issue order)
   * - lanes of one group memory store on several rows of one bank
     - one row every second cycle, the rows of other banks in between; a
       store with 16 lanes on 16 rows of one bank takes 31 cycles from its
       first round to its last, and a load on the same lanes 16
   * - a group memory window access and a group memory word
     - the window access waits until no word holds a credit, and then moves
       to the second request register by the same rule as a word, so a
       window read reads what the word before it stored; words issued later
       wait for the window access; their order is the order of issue
   * - a texture beat and an ALU write to one register component
     - the write of the older word lands first; the younger word waits for
       it (write after write)
   * - a texture beat and a group memory load to one register component
     - as above, in program order of their words
   * - a texture beat whose tag does not match the oldest open fetch
     - consumed, not written, ``tex_tag_error`` set
   * - an ALU bundle reading a register that a texture fetch of the same
       wavefront, accepted earlier, writes
     - the bundle waits for the beat and reads the new value
   * - an ALU bundle reading a register that a texture fetch of the same
       wavefront, accepted later, writes
     - the bundle reads the old value
   * - words of different wavefronts
     - the order between them is free
   * - a register access during a core reset
     - A request raised during the reset waits and is served after it. An
       access that the core has not served when the reset takes effect ends
       with ``reg_ack``, zero data and ``aborted`` set. One that it served
       just before may complete normally, or end as aborted with its write
       applied. A write is never applied twice.
   * - a write to ``status`` in the cycle a sticky bit is set
     - the bit stays set
   * - a clause word and a core reset on the same edge
     - the word is accepted if ``disp_ready`` was high before the edge, and
       is then dropped by the reset; ``disp_ready`` is low from the edge at
       which the reset takes effect

Slice ports
-----------

The slice ports keep the ``alu_`` names one slice wide. Every port is
registered inside the slice at its edge, except ``gm_req_*``, which leaves
from the bank data path in the cycle of the bank read.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - core clock; reset from a register in the top
   * - ``cmd_word``
     - in
     - ``CMD_WIDTH``
     - command word, the same for all four slices (below)
   * - ``wr_load``, ``wr_data``
     - in
     - 1, 128
     - write register: one row of one component for lanes 0 to 3
   * - ``alu_operand``, ``alu_op_valid``
     - out
     - 1536, 1
     - operands of lanes 0 to 3
   * - ``alu_result``, ``alu_res_valid``
     - in
     - 512, 1
     - results of lanes 0 to 3
   * - ``gm_req_addr``, ``gm_req_data``
     - out
     - 128 each
     - group memory address and store data rows, lane l at bits ``32 l``
       upward
   * - ``exp_rd_data``
     - out
     - 512
     - the bank data registers, component k lane l at bits ``128 k + 32 l``
       upward
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SLICE_SCAN_CHAINS``
     - scan chains of the slice

Command word
------------

The command word is defined as ``slice_cmd_t`` in the package. A command
loaded into the slice's command register at edge e acts as follows.

.. list-table::
   :header-rows: 1

   * - Field
     - Acts at
     - Meaning
   * - ``bank_op[b]``, ``bank_row[b]``, ``bank_entry[b]``
     - e + 1
     - bank b: idle, read row, write row from the result register
       (component b), from buffer entry, or from the write register
   * - ``push_valid``, ``push_bank``, ``push_entry``
     - e + 1
     - the write register's row enters that buffer entry of that bank
   * - ``temp_we[k]``, ``temp_ctx``, ``temp_index[k]``
     - e + 1
     - component k of the result register is written into temporary
       ``temp_index[k]`` of context ``temp_ctx``
   * - ``gm_addr_comp``, ``gm_data_comp``
     - after e + 1
     - which banks' read data leave on ``gm_req_addr`` and ``gm_req_data``
   * - ``slot_load[j]``, ``slot_src[j]``, ``slot_comp[j]``, ``slot_temp[j]``
     - e + 3
     - operand slot j loads from bank ``slot_comp`` data, from the temporary
       read (selected at e + 1 by ``slot_temp`` and ``slot_comp``), from
       component ``slot_comp`` of the result or delayed result register, or
       zero
   * - ``op_valid``
     - e + 3
     - ``alu_op_valid`` is high after edge e + 3 for one cycle

The result register samples ``alu_result`` at every edge at which
``alu_res_valid`` is high. The delayed result register copies the result
register at every edge. A write from the result register happens only if
the result register holds a valid result.
