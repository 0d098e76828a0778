================================
Leie-LLC Interface Specification
================================

Leie-LLC connects to the four cluster ports of its eight-core cluster and to one mesh router. Every port is synchronous to ``clk``. Every output is driven by a flop, except ``clP_rsp_data``, ``clP_rsp_tag``, ``clP_rsp_last`` and ``clP_rsp_status``, which come from a two-way multiplexer of flops whose select is a flop, so that no output depends on an input in the same cycle. The internal design is described in the Leie-LLC Specification.

1. Ports of leie_llc
====================

1.1 Clock, Reset, Strap and Scan
--------------------------------

The block's global ports are given in the following table.

+----------------------+-----+-------+----------------------------------------------------------+
| Port                 | Dir | Width | Description                                              |
+======================+=====+=======+==========================================================+
| ``clk``              | in  | 1     | clock, ``core_clk`` in mode ``func`` and ``scan_clk`` in |
|                      |     |       | mode ``shift``                                           |
+----------------------+-----+-------+----------------------------------------------------------+
| ``rst_n``            | in  | 1     | synchronous reset, active low (section 5)                |
+----------------------+-----+-------+----------------------------------------------------------+
| ``strap_cluster_id`` | in  | 5     | number of this cluster, static                           |
+----------------------+-----+-------+----------------------------------------------------------+
| ``scan_en``          | in  | 1     | scan shift enable, also the test enable of every clock   |
|                      |     |       | gate                                                     |
+----------------------+-----+-------+----------------------------------------------------------+
| ``scan_in``          | in  | 16    | scan chain inputs                                        |
+----------------------+-----+-------+----------------------------------------------------------+
| ``scan_out``         | out | 16    | scan chain outputs                                       |
+----------------------+-----+-------+----------------------------------------------------------+

1.2 Cluster Ports
-----------------

Each cluster port P, from 0 to 3, has the request and response channel given in the following table.

+--------------------+-----+-------+---------------------------------------------+
| Port               | Dir | Width | Description                                 |
+====================+=====+=======+=============================================+
| ``clP_req_valid``  | in  | 1     | request valid                               |
+--------------------+-----+-------+---------------------------------------------+
| ``clP_req_ready``  | out | 1     | request ready                               |
+--------------------+-----+-------+---------------------------------------------+
| ``clP_req_addr``   | in  | 40    | byte address                                |
+--------------------+-----+-------+---------------------------------------------+
| ``clP_req_op``     | in  | 2     | operation (section 2.2)                     |
+--------------------+-----+-------+---------------------------------------------+
| ``clP_req_wdata``  | in  | 64    | write data, byte j in bits [8j+7:8j]        |
+--------------------+-----+-------+---------------------------------------------+
| ``clP_req_be``     | in  | 8     | byte enables of a write, bit j for byte j   |
+--------------------+-----+-------+---------------------------------------------+
| ``clP_req_tag``    | in  | 6     | requester's tag, returned with the response |
+--------------------+-----+-------+---------------------------------------------+
| ``clP_rsp_valid``  | out | 1     | response beat valid                         |
+--------------------+-----+-------+---------------------------------------------+
| ``clP_rsp_ready``  | in  | 1     | response beat ready                         |
+--------------------+-----+-------+---------------------------------------------+
| ``clP_rsp_data``   | out | 256   | half a line, byte i in bits [8i+7:8i]       |
+--------------------+-----+-------+---------------------------------------------+
| ``clP_rsp_tag``    | out | 6     | tag of the request                          |
+--------------------+-----+-------+---------------------------------------------+
| ``clP_rsp_last``   | out | 1     | last beat of the response                   |
+--------------------+-----+-------+---------------------------------------------+
| ``clP_rsp_status`` | out | 2     | status of the beat (section 2.3)            |
+--------------------+-----+-------+---------------------------------------------+

1.3 Mesh Ports
--------------

The mesh link has one flit channel in each direction, with the ports given in the following table.

+---------------------+-----+-------+----------------------------------------------------------+
| Port                | Dir | Width | Description                                              |
+=====================+=====+=======+==========================================================+
| ``mesh_out_valid``  | out | 1     | a flit to the router                                     |
+---------------------+-----+-------+----------------------------------------------------------+
| ``mesh_out_flit``   | out | 288   | flit to the router (section 3.1)                         |
+---------------------+-----+-------+----------------------------------------------------------+
| ``mesh_out_credit`` | in  | 3     | bit v pulses once for each freed router buffer of        |
|                     |     |       | channel v                                                |
+---------------------+-----+-------+----------------------------------------------------------+
| ``mesh_in_valid``   | in  | 1     | a flit from the router                                   |
+---------------------+-----+-------+----------------------------------------------------------+
| ``mesh_in_flit``    | in  | 288   | flit from the router                                     |
+---------------------+-----+-------+----------------------------------------------------------+
| ``mesh_in_credit``  | out | 3     | bit v pulses once for each freed input buffer of channel |
|                     |     |       | v                                                        |
+---------------------+-----+-------+----------------------------------------------------------+

2. Cluster Channels
===================

2.1 Handshake
-------------

The request and response channels use valid and ready. A transfer takes place at a rising edge of ``clk`` at which valid and ready are high and ``rst_n`` is high. The sender holds valid high and the payload unchanged until the transfer, and the receiver may change ready in any cycle. ``clP_req_ready`` comes from a flop and does not depend on ``clP_req_valid``. A port accepts at most one request per cycle.

``clP_req_ready`` is low when the port's request queue of two entries could not take a request in the next cycle, while ``rst_n`` is low and during the reset walk (section 5), and from the stop to the acknowledgement of a configuration packet (section 4).

2.2 Requests
------------

The operation codes are given in the following table.

+------+---------------------------------------+
| Code | Operation                             |
+======+=======================================+
| 0    | instruction fetch, a read of the line |
+------+---------------------------------------+
| 1    | data read of the line                 |
+------+---------------------------------------+
| 2    | write of one 64-bit word              |
+------+---------------------------------------+
| 3    | reserved, served as a data read       |
+------+---------------------------------------+

A read returns the whole 64-byte line that contains the address, whatever the value of addr[5:0]. Fetches and data reads are served alike, and ``clP_req_wdata`` and ``clP_req_be`` are ignored.

A write carries a single beat of data. Byte j of ``clP_req_wdata`` is written to address {addr[39:3], j} when ``clP_req_be[j]`` is set, and addr[2:0] is ignored. A write with no byte enable set changes no byte but is otherwise handled as a write. A write of all eight bytes replaces a poisoned word, and a write of fewer bytes to a word that decodes as uncorrectable is discarded.

The tag is returned unchanged with each beat of the response. The block does not check tags, so a cluster that needs to tell its responses apart keeps the tags of its open requests distinct.

2.3 Responses
-------------

The status codes are given in the following table.

+------+--------------------------------------------+
| Code | Status                                     |
+======+============================================+
| 0    | data, the beat holds no uncorrectable word |
+------+--------------------------------------------+
| 1    | write done                                 |
+------+--------------------------------------------+
| 2    | uncorrectable error                        |
+------+--------------------------------------------+
| 3    | not used                                   |
+------+--------------------------------------------+

A read returns two beats. Beat 0 carries bytes 0 to 31 of the line and beat 1 bytes 32 to 63, with ``clP_rsp_last`` low on beat 0 and high on beat 1. Single-bit errors are corrected. A beat whose half of the line holds a word that decodes as uncorrectable has status 2 and carries the data as stored, otherwise status 0. No other response is placed between the two beats of a line.

A write returns one beat with ``clP_rsp_last`` high and data 0. Its status is 1, or 2 when the write was discarded on a poisoned word, for a write to a home line as well as for one forwarded to another cluster.

2.4 Order
---------

Responses to requests from one port for the same line return in request order. Other responses may return in any order and are matched by tag. A read accepted after a write from the same port to the same line returns the written bytes, whether or not the write's response has been returned. Requests from one port to one line take effect in request order, so a later read returns the value of the earlier read or a later one. Once a write's response has been returned, a read accepted later at any port of any cluster returns the written bytes or a later value.

The slices share their response paths, so a port that holds ``clP_rsp_ready`` low can delay responses to other ports and the Data answers to remote GetS. No response is dropped. A cluster takes each response beat within a bounded time, and its ``clP_rsp_ready`` does not wait on the progress of its other requests.

2.5 Latency and Throughput
--------------------------

A local hit returns its first beat 8 cycles after the handshake, so that ``clP_rsp_valid`` is high in cycle 8 when the handshake is in cycle 0. A request that reaches its slice in the wrong phase waits one cycle and returns its first beat after 9 cycles. Requests handshaken in even and in odd cycles therefore see one latency each, and which parity sees 8 cycles is not specified. A local hit is a request whose line is present in this cluster, as a home line or as a replica, with no open miss buffer entry for the line, no other lookup in its slice in the preceding two cycles, ``clP_rsp_ready`` high and no configuration in progress. A write to a writable home line that is present returns its response with the same latency.

Each slice starts one lookup every two cycles, and each port returns one line every two cycles. With the four ports reading local hits in four different slices at every request (for example port P in slice P) and ``clP_rsp_ready`` held high, the block returns a sustained 128 bytes per cycle, which is 128 GB/s at 1.0 GHz. The workload run measures this figure and prints it as ``FIGURE peak_gbps``, and it prints the worst uncontended first-beat latency as ``FIGURE hit_latency_cycles``.

3. Mesh Link
============

3.1 Flits and Header
--------------------

A flit is transferred in each cycle in which ``mesh_out_valid`` or ``mesh_in_valid`` is high. There is no ready signal, because a sender sends a flit only when it holds a credit for it. Flit bits [31:0] hold the header and bits [287:32] hold the payload, so payload bit n is flit bit n+32. The header fields are given in the following table.

+---------+--------+------------------------------------------------------------------+
| Bits    | Field  | Use                                                              |
+=========+========+==================================================================+
| [3:0]   | type   | message type code (section 3.2)                                  |
+---------+--------+------------------------------------------------------------------+
| [8:4]   | dst    | destination cluster, 0 for MemRead and MemWrite                  |
+---------+--------+------------------------------------------------------------------+
| [13:9]  | src    | sending cluster                                                  |
+---------+--------+------------------------------------------------------------------+
| [15:14] | slice  | set by the sender as given for each message in section 3.2,      |
|         |        | ignored on receipt                                               |
+---------+--------+------------------------------------------------------------------+
| [21:16] | id     | fill buffer slot or invalidation engine entry, as given in       |
|         |        | section 3.2                                                      |
+---------+--------+------------------------------------------------------------------+
| [23:22] | beat   | number of the flit in its message, from 0                        |
+---------+--------+------------------------------------------------------------------+
| [24]    | poison | set on a line flit whose half holds an uncorrectable word, and   |
|         |        | on a WriteAck whose write was discarded on a poisoned word       |
+---------+--------+------------------------------------------------------------------+
| [31:25] | zero   | sent as 0 and ignored on receipt                                 |
+---------+--------+------------------------------------------------------------------+

3.2 Message Types
-----------------

The messages, their type codes, virtual channels and flit counts are given in the following table. Channel 0 is the request channel, channel 1 the invalidation channel and channel 2 the response channel.

+------+-------------+---------+-------+------+----------+------------------+----------------------------+
| Code | Message     | Channel | Flits | Sent | Received | Header slice     | Header id                  |
+======+=============+=========+=======+======+==========+==================+============================+
| 0    | GetS        | 0       | 1     | yes  | yes      | sending slice    | slot of the requester      |
+------+-------------+---------+-------+------+----------+------------------+----------------------------+
| 1    | WriteReq    | 0       | 1     | yes  | yes      | sending slice    | slot of the requester      |
+------+-------------+---------+-------+------+----------+------------------+----------------------------+
| 2    | Config      | 0       | 1     | no   | yes      | ignored          | chosen by the sender       |
+------+-------------+---------+-------+------+----------+------------------+----------------------------+
| 3    | Inv         | 1       | 1     | yes  | yes      | entry bits [2:1] | invalidation engine entry, |
|      |             |         |       |      |          |                  | 0 to 7                     |
+------+-------------+---------+-------+------+----------+------------------+----------------------------+
| 4    | MemRead     | 1       | 1     | yes  | dropped  | sending slice    | slot of the requester      |
+------+-------------+---------+-------+------+----------+------------------+----------------------------+
| 5    | MemWrite    | 1       | 3     | yes  | dropped  | sending slice    | outgoing slot that holds   |
|      |             |         |       |      |          |                  | the line                   |
+------+-------------+---------+-------+------+----------+------------------+----------------------------+
| 6    | InvAck      | 2       | 1     | yes  | yes      | id bits [2:1]    | copied from the Inv        |
+------+-------------+---------+-------+------+----------+------------------+----------------------------+
| 7    | Data        | 2       | 2     | yes  | yes      | id bits [5:4]    | copied from the GetS       |
+------+-------------+---------+-------+------+----------+------------------+----------------------------+
| 8    | WriteAck    | 2       | 1     | yes  | yes      | id bits [5:4]    | copied from the WriteReq   |
+------+-------------+---------+-------+------+----------+------------------+----------------------------+
| 9    | MemData     | 2       | 2     | no   | yes      | ignored          | copied from the MemRead    |
+------+-------------+---------+-------+------+----------+------------------+----------------------------+
| 10   | MemWriteAck | 2       | 1     | no   | yes      | ignored          | copied from the MemWrite   |
+------+-------------+---------+-------+------+----------+------------------+----------------------------+
| 11   | ConfigAck   | 2       | 1     | yes  | dropped  | 0                | copied from the Config     |
+------+-------------+---------+-------+------+----------+------------------+----------------------------+

A slot is the 6-bit fill buffer slot {slice, local} of the sending cluster, so in GetS, WriteReq, MemRead and MemWrite its top two bits equal the slice field. A reply on channel 2 copies the id of the message it answers, and its destination is that message's source. The block fills in the slice field of the messages it sends as given in the table and ignores the slice field of the messages it receives. MemRead and MemWrite carry destination 0, and the mesh steers them by address. MemData and MemWriteAck arrive with this cluster as destination, and their source field is ignored. Types 12 to 15 are not used.

3.3 Payloads
------------

The payload of each message is given in the following table. Line bytes are numbered within the half of the line that the flit carries, byte i in payload bits [8i+7:8i]. Unused payload bits are sent as zero and ignored on receipt.

+------------------------+------+----------------------------------------------------------+
| Message                | Flit | Payload bits                                             |
+========================+======+==========================================================+
| GetS, Inv, MemRead     | 0    | [39:0] line address, with bits [5:0] sent as zero and    |
|                        |      | ignored                                                  |
+------------------------+------+----------------------------------------------------------+
| WriteReq               | 0    | [39:0] word address, with bits [2:0] sent as zero and    |
|                        |      | ignored, [127:64] write data, [135:128] byte enables     |
+------------------------+------+----------------------------------------------------------+
| Config                 | 0    | [1:0] rot_id, [5:2] way_disable, [6] repl_enable, [7]    |
|                        |      | flush                                                    |
+------------------------+------+----------------------------------------------------------+
| MemWrite               | 0    | [39:0] line address, with bits [5:0] sent as zero and    |
|                        |      | ignored                                                  |
+------------------------+------+----------------------------------------------------------+
| MemWrite               | 1, 2 | line bytes 0 to 31, then bytes 32 to 63                  |
+------------------------+------+----------------------------------------------------------+
| Data, MemData          | 0, 1 | line bytes 0 to 31, then bytes 32 to 63                  |
+------------------------+------+----------------------------------------------------------+
| InvAck, WriteAck,      | 0    | none                                                     |
| MemWriteAck, ConfigAck |      |                                                          |
+------------------------+------+----------------------------------------------------------+

3.4 Credits
-----------

Each channel has its own credits in each direction. A credit stands for one flit buffer. A credit bit pulses high for one cycle for each freed buffer, so each channel returns at most one credit per cycle. The block sends a flit on a channel only while it holds a credit of that channel, and starts a message only when it holds credits for all of its flits. The flits of one message are sent in consecutive cycles in beat order with no other flit between them, and the router delivers them on ``mesh_in`` in the same way.

The block advertises four credits on each channel. After reset it returns four pulses on each bit of ``mesh_in_credit``, in cycles 8 to 11 as counted in the Leie-LLC Specification, section 9, and then one pulse for each flit that it has taken. The request and invalidation channels hold their flits in buffers of four entries. The response channel has no buffer, because the block consumes each of its flits one cycle after the input register, and the two flits of a line must reach it in order. The block counts up to 31 credits for each channel from the router. The router must offer at least three buffers on channel 1 and two on channel 2, because MemWrite has three flits and Data two, and at most 31 on any channel.

3.5 Rules for the Network
-------------------------

The block relies on the following properties of the mesh, the memory and the sender of configuration packets:

1. Messages may arrive in any order, apart from the flits of one message.
2. Every message on channel 2 is sunk without waiting on other traffic, and every message on channel 1 is answered only by messages on channel 2.
3. GetS and WriteReq reach this cluster only for its home lines, and Inv only for lines homed in another cluster.
4. Config reaches this cluster with its own number as destination and may come from any node. ConfigAck goes back to the source of the Config.
5. A Config may arrive at any time after reset. One that arrives during the reset walk is taken when the walk has ended (Leie-LLC Specification, section 7).

A received MemRead, MemWrite or ConfigAck is dropped, and its credit is still returned. A flit of types 12 to 15 is taken as a response-channel flit, dropped, and its credit is returned on channel 2.

4. Configuration Registers
==========================

The block has no register file. Its configuration registers are written by Config packets and are not read back. They are given in the following table.

+-----------------+-------+-------+-------------+----------------------------------------------+
| Register        | Width | Reset | Config bits | Meaning                                      |
+=================+=======+=======+=============+==============================================+
| ``rot_id``      | 2     | 0     | [1:0]       | rotational ID, which adds to addr[7:6] to    |
|                 |       |       |             | give the slice of a replica line             |
+-----------------+-------+-------+-------------+----------------------------------------------+
| ``way_disable`` | 4     | 4'h0  | [5:2]       | bit w set, way w receives no new line and is |
|                 |       |       |             | emptied. With all four bits set, way 0 still |
|                 |       |       |             | receives new lines.                          |
+-----------------+-------+-------+-------------+----------------------------------------------+
| ``repl_enable`` | 1     | 1     | [6]         | replicas of lines homed elsewhere are        |
|                 |       |       |             | installed                                    |
+-----------------+-------+-------+-------------+----------------------------------------------+
| flush           |       |       | [7]         | not stored, every way is emptied before      |
|                 |       |       |             | ConfigAck, and the packet's other fields are |
|                 |       |       |             | applied as in any packet                     |
+-----------------+-------+-------+-------------+----------------------------------------------+

A packet is handled as given in the Leie-LLC Specification, section 7. At the ports, ``clP_req_ready`` goes low at every port six cycles after the Config flit, the requests accepted before it went low complete under the old configuration, and ``clP_req_ready`` returns two cycles after the ConfigAck flit. Mesh requests and Invs are served throughout. A packet with all four way_disable bits set empties the ways it newly disables, way 0 included, and way 0 then still receives new lines, so that home lines always have a place. A walk is made only when the rotational ID changes, replication is turned off, a way is newly disabled or flush is set. Any other packet is acknowledged without a walk. A packet that arrives during the reset walk is taken when the walk has ended.

5. Reset at the Ports
=====================

The minimum length of ``rst_n``, the number of cycles until the ports are ready after reset and the first cycle of the credit pulses are given in the Leie-LLC Specification, section 9. ``clP_req_ready``, ``clP_rsp_valid``, ``mesh_out_valid`` and ``mesh_in_credit`` are cleared by the first edge that samples ``rst_n`` low, so they are low from the second cycle of reset and may still be high in its first cycle. The state of the ports is given in the following table.

+--------------------+--------------------+--------------------------------------------+
| Port               | In reset, cycle 2+ | After rst_n rises                          |
+====================+====================+============================================+
| ``clP_req_ready``  | low                | low until the reset walk ends, high from   |
|                    |                    | cycle 139 or a few cycles later when mesh  |
|                    |                    | requests waited for the walk               |
+--------------------+--------------------+--------------------------------------------+
| ``clP_rsp_valid``  | low                | low until a response                       |
+--------------------+--------------------+--------------------------------------------+
| ``clP_rsp_tag``,   | zero from cycle 4  | zero until the first response              |
| ``clP_rsp_last``,  |                    |                                            |
| ``clP_rsp_status`` |                    |                                            |
+--------------------+--------------------+--------------------------------------------+
| ``mesh_out_valid`` | low                | low until the block holds a credit and has |
|                    |                    | a message                                  |
+--------------------+--------------------+--------------------------------------------+
| ``mesh_in_credit`` | low                | four pulses on each bit in cycles 8 to 11, |
|                    |                    | then a pulse for each freed buffer         |
+--------------------+--------------------+--------------------------------------------+
| ``mesh_in_valid``  | ignored            | taken only against a credit returned by    |
|                    |                    | the block                                  |
+--------------------+--------------------+--------------------------------------------+

No transfer takes place at an edge that samples ``rst_n`` low. A request or flit offered at that edge is discarded even when ``clP_req_ready`` or a credit allowed it, so the chip holds the ports idle in the first cycle of reset, or counts what it offered then as lost. A request held valid through reset is accepted once ``clP_req_ready`` rises. Requests accepted before reset receive no response.

6. Requests That Meet
=====================

The cases in which requests can meet on one address or one resource are given in the following table, with their outcome or the statement that their order is free.

+--------------------------+--------------------------------------------------------------------+
| Case                     | Outcome                                                            |
+==========================+====================================================================+
| two ports write one line | Both writes are applied in the order in which the line's slice     |
|                          | looks them up, and that order is free. Bytes written by one write  |
|                          | keep its value, and bytes written by both keep the value of the    |
|                          | write applied last. Each port receives its write response. The     |
|                          | same holds for a port and a remote WriteReq, and for two clusters  |
|                          | writing one home line.                                             |
+--------------------------+--------------------------------------------------------------------+
| read after write from    | The read returns the written bytes, and the write's response is    |
| one port to one line     | returned before the read's first beat.                             |
+--------------------------+--------------------------------------------------------------------+
| two reads of one line    | The second read waits behind the first miss and both reads return  |
| that misses              | the same line. One GetS or MemRead is sent, or one for each read   |
|                          | of a replica line while replication is disabled.                   |
+--------------------------+--------------------------------------------------------------------+
| write racing a remote    | The order in which the home slice looks them up is free. If the    |
| GetS for a home line     | GetS comes first, Data carries the old value, the requester        |
|                          | becomes a sharer, and the write's upgrade invalidates it before    |
|                          | the write is done. If the write comes first, the GetS waits for    |
|                          | any upgrade to end and Data carries the new value.                 |
+--------------------------+--------------------------------------------------------------------+
| Inv meeting an open      | InvAck is sent at once. The miss is marked, and its Data is        |
| replica miss             | returned to the request that opened the miss and is not installed. |
|                          | Requests that arrive behind the marked miss send their own GetS    |
|                          | after it ends.                                                     |
+--------------------------+--------------------------------------------------------------------+
| request meeting an open  | Every request for the line, from a port or the mesh, waits until   |
| upgrade                  | the last InvAck of the upgrade and then replays. Reads return the  |
|                          | upgraded line, and writes are applied after the upgrade's write.   |
+--------------------------+--------------------------------------------------------------------+
| eviction racing a        | A read of a dirty home line being written back waits for           |
| re-read                  | MemWriteAck and then reads memory, which returns the written-back  |
|                          | line. A read of a home line whose sharers are being invalidated    |
|                          | for eviction waits until the eviction ends. A replica is dropped   |
|                          | silently, and a re-read sends a new GetS.                          |
+--------------------------+--------------------------------------------------------------------+
| configuration packet     | Requests accepted before ``clP_req_ready`` goes low complete under |
| during traffic           | the old configuration. Requests offered later wait until ConfigAck |
|                          | is sent. Mesh requests and Invs are served throughout. A replica   |
|                          | that an Inv misses after a change of rotational ID is removed by   |
|                          | the walk before the ports resume.                                  |
+--------------------------+--------------------------------------------------------------------+
| two configuration        | Up to two further packets are taken from the link and held, so     |
| packets                  | that mesh requests behind them keep moving. A packet beyond those  |
|                          | waits at the head of the request channel, and the mesh requests    |
|                          | behind it wait until the decoder has room. Each packet starts      |
|                          | after the previous packet's ConfigAck and receives its own         |
|                          | ConfigAck. Between two packets ``clP_req_ready`` is high for one   |
|                          | cycle, and a request accepted then completes before the next       |
|                          | change applies.                                                    |
+--------------------------+--------------------------------------------------------------------+
| requests during reset    | No request is accepted, and a request held valid is accepted after |
|                          | ``clP_req_ready`` rises. Requests and messages open at reset are   |
|                          | lost, which is why an isolated reset follows the procedure of the  |
|                          | Leie-LLC Specification, section 7.                                 |
+--------------------------+--------------------------------------------------------------------+
| mesh requests during the | GetS, WriteReq and Inv wait in the input buffers and slice queues  |
| reset walk               | and are served when the walk has ended.                            |
+--------------------------+--------------------------------------------------------------------+
| miss buffer full         | A cluster request waits in its slice's local queue. Mesh requests  |
|                          | are still served, because replica misses and forwarded writes      |
|                          | leave one entry for home lines.                                    |
+--------------------------+--------------------------------------------------------------------+

7. Ports of leie_slice
======================

The partition ``leie_slice`` has the parameter ``MISS_ENTRIES``, 4 by default, with a permitted range of 4 to 12. Every slice output is driven by a slice flop and every slice input by a top flop. Flow control uses credits, one-cycle pulses for each freed entry, and the counters on the sending side start full after reset. A fill buffer slot is the 6-bit value {slice, local}. The slice drives slot numbers with the local slot in bits 3:0 and bits 5:4 zero, and the top fills in the slice number. The slice has no port for its own number. It learns the number from address bits 7:6 of home-line requests and uses it for the address of lines that it evicts. The ports are given in the following table.

+-------------------------+-----+-------+------------------------------------------------------------+
| Port                    | Dir | Width | Description                                                |
+=========================+=====+=======+============================================================+
| ``clk``                 | in  | 1     | core clock                                                 |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``rst_n``               | in  | 1     | synchronous reset from the top's reset pipeline, active    |
|                         |     |       | low, registered once more in the slice                     |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``scan_en``             | in  | 1     | scan enable and clock gate test enable                     |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``scan_in``             | in  | 4     | scan chain inputs                                          |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``scan_out``            | out | 4     | scan chain outputs, tied low in the RTL                    |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``cluster_id``          | in  | 5     | number of this cluster, from the registered strap          |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``cfg_way_disable``     | in  | 4     | ways that receive no new line, way 0 still taking new      |
|                         |     |       | lines when all four are set                                |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``cfg_repl_enable``     | in  | 1     | replicas may be installed                                  |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``walk_start``          | in  | 1     | pulse that starts a configuration walk of all 64 sets,     |
|                         |     |       | ignored during the reset walk                              |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``walk_inval_replicas`` | in  | 1     | with ``walk_start``, invalidate every replica              |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``walk_evict_ways``     | in  | 4     | with ``walk_start``, ways to empty, all four for a flush   |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``walk_done``           | out | 1     | pulse when the walk has passed set 63 and no outgoing slot |
|                         |     |       | holds an eviction or writeback                             |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``local_idle``          | out | 1     | no cluster request is held anywhere in the slice and the   |
|                         |     |       | response queue is empty (remote beats count too), 1 after  |
|                         |     |       | reset                                                      |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``init_done``           | out | 1     | the reset walk has ended                                   |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``lreq_valid``          | in  | 1     | cluster request from the crossbar register                 |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``lreq_addr``           | in  | 40    | byte address                                               |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``lreq_op``             | in  | 2     | operation code as at the cluster port                      |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``lreq_wdata``          | in  | 64    | write data                                                 |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``lreq_be``             | in  | 8     | byte enables                                               |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``lreq_tag``            | in  | 6     | requester's tag                                            |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``lreq_port``           | in  | 2     | cluster port of the request                                |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``lreq_home``           | in  | 1     | the line is homed in this cluster                          |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``lreq_credit``         | out | 1     | local queue entry freed, queue of 4                        |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``mreq_valid``          | in  | 1     | GetS or WriteReq for a home line                           |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``mreq_write``          | in  | 1     | 1 for WriteReq, 0 for GetS                                 |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``mreq_addr``           | in  | 40    | byte address                                               |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``mreq_wdata``          | in  | 64    | write data                                                 |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``mreq_be``             | in  | 8     | byte enables                                               |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``mreq_src``            | in  | 5     | requesting cluster                                         |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``mreq_id``             | in  | 6     | requester's slot, returned unchanged in the id of Data or  |
|                         |     |       | WriteAck                                                   |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``mreq_credit``         | out | 1     | mesh request queue entry freed, queue of 2                 |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``inv_valid``           | in  | 1     | Inv for a replica line                                     |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``inv_addr``            | in  | 40    | byte address                                               |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``inv_src``             | in  | 5     | home cluster that sent the Inv                             |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``inv_id``              | in  | 6     | engine entry, returned unchanged in the id of InvAck       |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``inv_credit``          | out | 1     | Inv queue entry freed, queue of 2                          |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``mresp_valid``         | in  | 1     | response for one of the slice's slots, always accepted     |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``mresp_kind``          | in  | 2     | 0 line in the fill buffer (Data or MemData, both halves),  |
|                         |     |       | 1 WriteAck, 2 MemWriteAck                                  |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``mresp_slot``          | in  | 4     | local slot                                                 |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``mresp_poison``        | in  | 2     | poison of each half for a line, bit 0 for a discarded      |
|                         |     |       | WriteAck                                                   |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``fbrd_valid``          | out | 1     | pulse that reads the line in slot ``fbrd_slot``            |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``fbrd_slot``           | out | 6     | local slot to read                                         |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``fb_data``             | in  | 256   | fill read bus shared by all slices                         |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``fb_data_valid``       | in  | 1     | this slice's beat is on ``fb_data``                        |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``fb_data_beat``        | in  | 1     | 0 for bytes 0 to 31, 1 for bytes 32 to 63                  |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``sresp_valid``         | out | 1     | one beat leaves the slice response register                |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``sresp_dest``          | out | 3     | 0 to 3 for a cluster port, 4 for a fill buffer slot, 5 to  |
|                         |     |       | 7 taken as 4 by the top                                    |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``sresp_slot``          | out | 6     | local slot when ``sresp_dest`` is 4                        |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``sresp_data``          | out | 256   | half a line                                                |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``sresp_beat``          | out | 1     | 0 for bytes 0 to 31, 1 for bytes 32 to 63                  |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``sresp_last``          | out | 1     | last beat of the response                                  |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``sresp_tag``           | out | 6     | requester's tag                                            |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``sresp_status``        | out | 2     | status code as at the cluster port                         |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``sresp_credit``        | in  | 1     | a beat left the skid buffer of this slice, buffer of 4     |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``smsg_valid``          | out | 1     | one outgoing mesh message                                  |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``smsg_type``           | out | 4     | message type code                                          |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``smsg_dst``            | out | 5     | destination cluster, 0 for memory messages                 |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``smsg_id``             | out | 6     | header id, the local slot for GetS, WriteReq, MemRead and  |
|                         |     |       | MemWrite, ``mreq_id`` for Data and WriteAck, ``inv_id``    |
|                         |     |       | for InvAck                                                 |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``smsg_slot``           | out | 6     | local outgoing slot that holds the line of Data or         |
|                         |     |       | MemWrite                                                   |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``smsg_addr``           | out | 40    | line address of GetS, MemRead or MemWrite, word address of |
|                         |     |       | WriteReq                                                   |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``smsg_wdata``          | out | 64    | write data of WriteReq                                     |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``smsg_be``             | out | 8     | byte enables of WriteReq                                   |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``smsg_poison``         | out | 2     | poison of each half for Data or MemWrite, bit 0 for        |
|                         |     |       | WriteAck                                                   |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``smsg_credit``         | in  | 3     | message queue entry of channel v freed at ``mesh_tx``,     |
|                         |     |       | queue of 2 per channel                                     |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``ofree_valid``         | in  | 1     | the second flit of the Data held in outgoing slot          |
|                         |     |       | ``ofree_slot`` is on the mesh pins                         |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``ofree_slot``          | in  | 2     | outgoing slot, local slot 12 + ``ofree_slot``              |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``upg_valid``           | out | 1     | start an invalidation in engine entry {slice,              |
|                         |     |       | ``upg_entry``}                                             |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``upg_entry``           | out | 1     | which of the slice's two engine entries                    |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``upg_vector``          | out | 32    | clusters to invalidate, not empty                          |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``upg_addr``            | out | 40    | line address                                               |
+-------------------------+-----+-------+------------------------------------------------------------+
| ``upg_done``            | in  | 2     | pulse for each engine entry when its last InvAck has       |
|                         |     |       | arrived                                                    |
+-------------------------+-----+-------+------------------------------------------------------------+

The order rules of the partition interface are the following:

1. The slice sends a Data or MemWrite message only after both beats of its line have been written into the fill buffer and credited back.
2. After ``fbrd_valid`` the fill buffer returns beat 0 on ``fb_data`` three or more cycles later and beat 1 in the next cycle. The slice sends no new ``fbrd_valid`` before beat 1 of the previous read.
3. A write's response is a single beat with ``sresp_last`` high, status 1 or 2 and data 0.
4. ``mesh_tx`` sends the flits of a message in consecutive cycles.
5. When messages wait on several channels, the slice sends the response channel first, then the invalidation channel, then the request channel.
6. The outgoing slot of a MemWrite stays taken until MemWriteAck. ``ofree_valid`` frees only the slots of Data.
