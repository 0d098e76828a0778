======================
Leie-LLC Specification
======================

1. Design
=========

Leie-LLC is the shared last-level cache of one eight-core cluster in a processor of 32 clusters. It holds instructions and read-only data, keeps replicas of lines whose global home is another cluster, and is the global home of its own share of the address space, keeping the directory of those lines. It is built in ASAP7 for a 1.0 GHz clock at the slow corner.

The top level ``leie_llc`` contains four placed instances of the hardened partition ``leie_slice`` and the logic between them. Each slice holds 16 KB as 64 sets of four ways of 64-byte lines, keeps the directory of its home lines and has its own miss buffer. The top selects the slice of each request, connects ports and slices through two crossbars, sends invalidations, and holds the mesh interface, a shared fill and eviction buffer and the configuration decoder. The ports and the configuration registers are specified in the Leie-LLC Interface Specification.

The planned size of each level is given in the following table. The cell counts are the plan's estimates of placed cells.

+------------------------+-----------+--------------------+----------------------------------------------------+
| Level                  | Instances | Planned cells each | SRAM macros each                                   |
+========================+===========+====================+====================================================+
| ``leie_slice``         | 4         | 22,000             | 1 fakeram7_64x256 (tag), 4 fakeram_256x128 (data), |
|                        |           |                    | 1 fakeram_256x64 (check bits)                      |
+------------------------+-----------+--------------------+----------------------------------------------------+
| ``leie_llc`` own logic | 1         | 16,000             | 2 fakeram7_64x256 (fill and eviction buffer)       |
+------------------------+-----------+--------------------+----------------------------------------------------+
| Total                  |           | 104,000            | 26                                                 |
+------------------------+-----------+--------------------+----------------------------------------------------+

Cells are counted after synthesis and again after placement repair, because each SRAM input can need several hold buffers. The miss buffer depth ``MISS_ENTRIES`` (section 5.6) sets the cell count within its permitted range (Leie-LLC Design Review, finding R11). It is 4, the bottom of the range, because both levels synthesize well above the plan's estimate. With eight entries a slice came to about 33,000 ASAP7 cells, of which each entry costs about 780, and the top's own logic to about 35,000. The SRAM clock pins get a clock tree of their own, balanced to the registers, to keep the number of hold buffers small (section 8).

2. Addressing and Line State
============================

2.1 Address Fields
------------------

A request carries a 40-bit byte address, which is divided as given in the following table.

+---------+--------------------------------------------------------------+
| Bits    | Field                                                        |
+=========+==============================================================+
| [2:0]   | byte in the 64-bit word                                      |
+---------+--------------------------------------------------------------+
| [5:3]   | 64-bit word in the line (bits [5:4] select the data macro,   |
|         | bit [3] the half of its word)                                |
+---------+--------------------------------------------------------------+
| [7:6]   | slice select before rotation                                 |
+---------+--------------------------------------------------------------+
| [13:8]  | set                                                          |
+---------+--------------------------------------------------------------+
| [39:14] | tag, 26 bits                                                 |
+---------+--------------------------------------------------------------+
| [18:14] | home cluster of the line, the low five bits of the tag       |
+---------+--------------------------------------------------------------+

2.2 Home and Replica Lines
--------------------------

A line whose home cluster field equals ``strap_cluster_id`` is a home line of this cluster. Any other line is a replica line. The slice that holds a line is given in the following table, where ``rot_id`` is the rotational ID set by configuration packet (section 7).

+--------------+----------------------------+
| Line         | Slice                      |
+==============+============================+
| home line    | addr[7:6]                  |
+--------------+----------------------------+
| replica line | (addr[7:6] + rot_id) mod 4 |
+--------------+----------------------------+

The slice of a home line does not depend on the rotational ID, so other clusters find it from the address alone.

2.3 Tag Word
------------

The tag macro holds one 256-bit word per set. The macro has no write mask, so every tag update reads and rewrites the whole set word. Way w takes the 61 bits from bit 61w upward, and the replacement state takes the top 12 bits. The fields of a way are given in the following table.

+-----------+-----------------+------------------------------------------------+
| Field     | Bits of way w   | Meaning                                        |
+===========+=================+================================================+
| tag       | [61w+25:61w]    | address bits [39:14]                           |
+-----------+-----------------+------------------------------------------------+
| valid     | 61w+26          | the way holds a line                           |
+-----------+-----------------+------------------------------------------------+
| read-only | 61w+27          | a write to the line needs an upgrade           |
+-----------+-----------------+------------------------------------------------+
| dirty     | 61w+28          | the home line differs from memory              |
+-----------+-----------------+------------------------------------------------+
| sharers   | [61w+60:61w+29] | bit c is set when cluster c may hold a replica |
+-----------+-----------------+------------------------------------------------+

The resulting bit positions of the four ways are given in the following table.

+-----+-----------+-------+-----------+-------+-----------+
| Way | Tag       | Valid | Read-only | Dirty | Sharers   |
+=====+===========+=======+===========+=======+===========+
| 0   | [25:0]    | 26    | 27        | 28    | [60:29]   |
+-----+-----------+-------+-----------+-------+-----------+
| 1   | [86:61]   | 87    | 88        | 89    | [121:90]  |
+-----+-----------+-------+-----------+-------+-----------+
| 2   | [147:122] | 148   | 149       | 150   | [182:151] |
+-----+-----------+-------+-----------+-------+-----------+
| 3   | [208:183] | 209   | 210       | 211   | [243:212] |
+-----+-----------+-------+-----------+-------+-----------+

The replacement state holds a 2-bit LRU age and a busy bit for each way, placed as given in the following table.

+-----+-----------+------+
| Way | LRU age   | Busy |
+=====+===========+======+
| 0   | [245:244] | 252  |
+-----+-----------+------+
| 1   | [247:246] | 253  |
+-----+-----------+------+
| 2   | [249:248] | 254  |
+-----+-----------+------+
| 3   | [251:250] | 255  |
+-----+-----------+------+

The states that a valid way can hold are given in the following table. Sharer bits are kept only for home lines. The bit of this cluster is not set, because a home line is read locally without a message.

+----------------------+-----------+--------+---------+
| Line                 | Read-only | Dirty  | Sharers |
+======================+===========+========+=========+
| replica              | 1         | 0      | zero    |
+----------------------+-----------+--------+---------+
| home line, writable  | 0         | 0 or 1 | zero    |
+----------------------+-----------+--------+---------+
| home line, read-only | 1         | 0 or 1 | any     |
+----------------------+-----------+--------+---------+

The reset walk (section 9) writes each set word with every field zero except the LRU ages, which are set to w for way w.

2.4 Replacement
---------------

The four LRU ages of a set are always a permutation of 0 to 3, where 0 marks the most recently used way. A read hit, a write hit on a home line (from a port or a remote WriteReq), a remote GetS hit and the install of a line set that way's age to 0 and add one to the age of every way whose age was smaller. Other lookups leave the ages unchanged.

The victim of a fill is chosen among the ways that are neither disabled by configuration nor busy. When configuration disables all four ways, way 0 still takes new lines, so that home lines always have a place. The victim is taken from the first class that is not empty in the following order, and within that class it is the way with the highest age:

1. invalid ways
2. replicas
3. clean home lines without sharers
4. dirty home lines without sharers
5. home lines with sharers

A victim of the last two classes is evicted before the fill can use its way (section 6.6). The way is busy from the start of the eviction until the eviction lookup invalidates it. When every allowed way is busy, the fill waits in its miss buffer entry and replays. A line may be chosen as a victim while requests for it are open in the miss buffer.

3. Data and Check Bits
======================

3.1 Storage
-----------

Line data is striped over the four data macros. Data macro k holds bytes 16k to 16k+15 of every line at the word address {set, way}, with the set in address bits [7:2] and the way in bits [1:0]. Byte 16k+j of the line lies in bits [8j+7:8j] of that word. One access of all four macros reads or writes a whole line, and the 64-bit word w of a line (bytes 8w to 8w+7) lies in half (w mod 2) of data macro (w div 2).

The check-bit macro holds the eight check bytes of a line at the same address, the byte of word w in bits [8w+7:8w]. None of the macros has a write mask, so a 64-bit write reads and rewrites one data macro word and the check word. A fill writes all five macros.

3.2 SEC-DED Code
----------------

Every 64-bit word carries the check byte of a (72,64) Hsiao code. Each data bit i has an 8-bit column, and check bit j is the exclusive OR of the data bits whose column has bit j set. Data column i is the i-th byte value of weight 3 in ascending order for i from 0 to 55, and the (i-56)-th byte value of weight 5 in ascending order for i from 56 to 63. Check bit j has the unit column with only bit j set. The data columns are given in hexadecimal in the following table.

+-----------+---------------------------+
| Data bits | Columns, lowest bit first |
+===========+===========================+
| 0 to 7    | 07 0B 0D 0E 13 15 16 19   |
+-----------+---------------------------+
| 8 to 15   | 1A 1C 23 25 26 29 2A 2C   |
+-----------+---------------------------+
| 16 to 23  | 31 32 34 38 43 45 46 49   |
+-----------+---------------------------+
| 24 to 31  | 4A 4C 51 52 54 58 61 62   |
+-----------+---------------------------+
| 32 to 39  | 64 68 70 83 85 86 89 8A   |
+-----------+---------------------------+
| 40 to 47  | 8C 91 92 94 98 A1 A2 A4   |
+-----------+---------------------------+
| 48 to 55  | A8 B0 C1 C2 C4 C8 D0 E0   |
+-----------+---------------------------+
| 56 to 63  | 1F 2F 37 3B 3D 3E 4F 57   |
+-----------+---------------------------+

The syndrome is the check byte computed from the stored data, XOR the stored check byte. It is decoded as given in the following table.

+--------------------------+-------------------------------------------------+
| Syndrome                 | Decoding                                        |
+==========================+=================================================+
| 8'h00                    | no error                                        |
+--------------------------+-------------------------------------------------+
| the column of data bit i | data bit i is inverted and is corrected         |
+--------------------------+-------------------------------------------------+
| a single bit set         | a check bit is in error and the data is correct |
+--------------------------+-------------------------------------------------+
| any other value          | uncorrectable                                   |
+--------------------------+-------------------------------------------------+

All columns have odd weight, so any two bit errors give a syndrome of even weight that is not zero, and the word decodes as uncorrectable. A read corrects a single-bit error in the data it returns and in the word that a write merges into. A read does not write the corrected word back.

3.3 Poison
----------

A poisoned word is stored as data 64'h0 with check byte 8'h03. Its syndrome is 8'h03, of even weight, so it always decodes as uncorrectable. Both data and check byte are fixed because no check byte alone gives an uncorrectable syndrome for every data value. The handling of words that decode as uncorrectable is given in the following table.

+----------------------------------+----------------------------------------------------------+
| Event                            | Result                                                   |
+==================================+==========================================================+
| read                             | the word is returned as stored, and its beat carries the |
|                                  | uncorrectable status                                     |
+----------------------------------+----------------------------------------------------------+
| write with byte enables other    | the bytes are discarded, the word is left as it is, and  |
| than 8'hFF                       | the write returns the uncorrectable status               |
+----------------------------------+----------------------------------------------------------+
| write with all eight byte        | the word is replaced by the new data and its check byte  |
| enables                          |                                                          |
+----------------------------------+----------------------------------------------------------+
| line sent as Data or MemWrite    | the poison bit of each line flit is set when its half    |
|                                  | holds an uncorrectable word                              |
+----------------------------------+----------------------------------------------------------+
| line received with a poison bit  | every word of that half is stored poisoned               |
+----------------------------------+----------------------------------------------------------+

A discarded write changes the line state as any other write does, so an upgrade still invalidates the sharers.

4. Top Level Units
==================

The units of the top level are given in the following table.

+--------------------+------------------------------------------------------------------+
| Unit               | Function                                                         |
+====================+==================================================================+
| ``cluster_port``   | request queue of two entries, response buffer of two entries of  |
|                    | one cluster port, count of its open requests                     |
+--------------------+------------------------------------------------------------------+
| ``home_select``    | slice of each cluster request from its address, home cluster and |
|                    | rotational ID (section 2.2), one for each port in the request    |
|                    | crossbar                                                         |
+--------------------+------------------------------------------------------------------+
| ``request_xbar``   | 4x4 crossbar from the port queues to the slices, round robin     |
|                    | among ports at each slice, four credits for the local request    |
|                    | queue of each slice                                              |
+--------------------+------------------------------------------------------------------+
| ``response_xbar``  | 4x4 crossbar from the slices to the ports and the fill buffer,   |
|                    | with a skid buffer of four beats per slice, round robin among    |
|                    | slices at each port, the two beats of a line kept together       |
+--------------------+------------------------------------------------------------------+
| ``inval_engine``   | eight entries, two for each slice, one Inv flit per cycle,       |
|                    | InvAck counting                                                  |
+--------------------+------------------------------------------------------------------+
| ``mesh_tx``        | message queues of two entries per slice and channel, one round   |
|                    | robin over all sources, output credit counters, line stage       |
|                    | register and flit register                                       |
+--------------------+------------------------------------------------------------------+
| ``mesh_rx``        | input flit register, buffers of four flits for the request and   |
|                    | invalidation channels, message steering, credit return           |
+--------------------+------------------------------------------------------------------+
| ``fill_buffer``    | 64 line slots on two fakeram7_64x256 macros, for fills and       |
|                    | outgoing lines                                                   |
+--------------------+------------------------------------------------------------------+
| ``config_decoder`` | configuration registers, queue of two packets, drain and walk    |
|                    | control, ConfigAck                                               |
+--------------------+------------------------------------------------------------------+

Each cluster port returns its beats through a response buffer of two entries. The port takes a beat from the response crossbar whenever the buffer holds fewer than two, and the response pins show the oldest beat held. ``clP_rsp_ready`` moves only the buffer's read pointer, its count and the flop of ``clP_rsp_valid``, because that input arrives late in the cycle (section 8).

The invalidation engine takes a non-empty sharer vector and the line address from a slice into one of that slice's two entries. It stays on its current entry until that entry's last Inv has been sent and then serves the waiting entries in round robin. Each Inv that ``mesh_tx`` takes clears the lowest cluster from the entry's remaining vector with a find-next-and-clear, so the Invs of an entry go out in ascending cluster order, at most one per cycle. That step is fixed to one cycle. The vector is registered at the slice boundary and again at the engine input, and the Inv flit is registered at the mesh output, so the path from a slice to the mesh pins is split into three cycles. The first Inv is on the pins three cycles after ``upg_valid`` at the earliest. The engine counts the InvAcks of each entry and pulses ``upg_done`` four cycles after the last InvAck is on the pins.

A fill buffer slot number is {slice, local}, so slice s owns slots 16s to 16s+15. Local slot k below ``MISS_ENTRIES`` belongs to miss buffer entry k, so Data and MemData always have a place to land. Local slots 12 to 15 are the slice's outgoing slots, which hold the lines of Data messages, evictions and writebacks. The local slots between are not used. Fill buffer macro 0 holds bytes 0 to 31 and macro 1 bytes 32 to 63 of each slot, at the slot number. The poison bits of a line travel with it, from ``mesh_rx`` to the slice with the slot response and from the slice to ``mesh_tx`` with the message.

Each fill buffer macro serves one access per cycle, in the order of priority given in the following table.

+-------------------+----------------------+------------------------+--------------------------------+
| Macro             | First                | Second                 | Third                          |
+===================+======================+========================+================================+
| 0, bytes 0 to 31  | line half from the   | line read of           | outgoing beats from the        |
|                   | mesh                 | ``mesh_tx``            | response crossbar and fill     |
|                   |                      |                        | reads of the slices, in turn   |
+-------------------+----------------------+------------------------+--------------------------------+
| 1, bytes 32 to 63 | second half of a     | line half from the     | outgoing beats from the        |
|                   | line read started in | mesh                   | response crossbar              |
|                   | the previous cycle   |                        |                                |
+-------------------+----------------------+------------------------+--------------------------------+

A line read takes macro 0 in its first cycle and macro 1 in the next. No read starts when the mesh writes half 0 in that cycle or half 1 in the next. Fill reads share the ``fb_data`` register, so two of them never start in consecutive cycles, and beat 0 is on ``fb_data`` three cycles after ``fbrd_valid`` at the earliest.

``mesh_tx`` keeps a queue of two messages for each slice and channel. Each cycle it chooses one message by round robin over its 14 sources (the twelve slice queues, the invalidation engine and the configuration decoder), and the message takes the link credits of all its flits at once. A single-flit message goes straight to the flit register. Data and MemWrite first wait one cycle in the line stage register and then read their line from the fill buffer, so that their flits follow in consecutive cycles. When the second line flit of a Data from an outgoing slot is on the pins, ``ofree_valid`` frees that slot. The slot of a MemWrite is kept until MemWriteAck.

``mesh_rx`` registers each flit at the pins. Flits of the request and invalidation channels wait in buffers of four entries. A flit of the response channel is never held and is consumed one cycle after the input register, so that channel has no buffer.

Every signal between a slice and the top leaves a flop on its driving side, so no combinational path crosses the partition boundary. Flow control across the boundary uses credits, never ready signals. The partition interface is listed in the Leie-LLC Interface Specification, section 7.

5. Slice Pipeline
=================

5.1 Stages
----------

A slice starts one lookup every two cycles. The stages of a cluster read that hits are given in the following table, counted from the request handshake in cycle 0. A register loaded in one cycle is read in the next, and a macro operation takes place at the clock edge that ends its cycle.

+-------+-------+------------------------------------------------------------+--------------------+
| Cycle | Place | Work                                                       | Macro edge at the  |
|       |       |                                                            | end                |
+=======+=======+============================================================+====================+
| 0     | port  | request handshake into the port queue                      |                    |
+-------+-------+------------------------------------------------------------+--------------------+
| 1     | top   | home select, request crossbar arbitration, crossbar        |                    |
|       |       | register                                                   |                    |
+-------+-------+------------------------------------------------------------+--------------------+
| 2     | slice | source arbitration against the reservations, tag macro     | tag read           |
|       |       | address                                                    |                    |
+-------+-------+------------------------------------------------------------+--------------------+
| 3     | slice | tag compare, hit way, data and check-bit macro address,    | data and check     |
|       |       | miss buffer search                                         | read               |
+-------+-------+------------------------------------------------------------+--------------------+
| 4     | slice | data and check words, syndrome, outcome, new tag word into |                    |
|       |       | the tag write-back register                                |                    |
+-------+-------+------------------------------------------------------------+--------------------+
| 5     | slice | correction, merge of write data and new check byte, data   | tag write          |
|       |       | write-back register, slice response register               |                    |
+-------+-------+------------------------------------------------------------+--------------------+
| 6     | top   | response crossbar skid buffer                              | data and check     |
|       |       |                                                            | write              |
+-------+-------+------------------------------------------------------------+--------------------+
| 7     | top   | port response buffer entry                                 |                    |
+-------+-------+------------------------------------------------------------+--------------------+
| 8     | port  | first response beat valid                                  |                    |
+-------+-------+------------------------------------------------------------+--------------------+

The path from the tag macro output through the compare to the data macro address in cycle 3 is the main timing risk in a slice.

5.2 Macro Phases
----------------

A slice alternates tag-phase and data-phase cycles. The tag macro reads at the end of a tag-phase cycle and writes at the end of a data-phase cycle. The data and check-bit macros read at the end of a data-phase cycle and write at the end of a tag-phase cycle. Cycle 2 of every lookup is a tag-phase cycle. A cluster request passes from the crossbar register straight to the tag address when the local queue is empty, and waits one cycle when it arrives in a data-phase cycle, so a hit takes 8 cycles in one phase and 9 in the other. All slices leave reset in the same cycle and share one phase.

5.3 Write-back Registers and Bypasses
-------------------------------------

The next lookup reads the tag macro before the previous lookup's tag write. The new tag word therefore waits in the tag write-back register, and a lookup of the same set takes its tag word from that register instead of from the macro.

A write's merged data word and its check word wait in the data write-back register until their write edge, and the next lookup reads the data macros before that edge. A lookup of the same line {set, way} takes the data word and the check word from the register. The check word is taken from the register whichever word the lookup addresses, because one check word covers all eight words of the line. Without this, two partial writes to one line in consecutive slots would lose the first write's bytes or its check byte.

5.4 Lookup Sources
------------------

The lookup sources of a slice are given in the following table, highest priority first.

+----------+----------------------------------------------------------------------+
| Priority | Source                                                               |
+==========+======================================================================+
| 1        | reset walk, one set every two cycles until it ends                   |
+----------+----------------------------------------------------------------------+
| 2        | fill of a line from the fill buffer                                  |
+----------+----------------------------------------------------------------------+
| 3        | lookup of a miss buffer entry (replay or completion) or of an        |
|          | outgoing slot (eviction), in round robin among them                  |
+----------+----------------------------------------------------------------------+
| 4        | Inv from a queue of two entries, mesh request (GetS or WriteReq)     |
|          | from a queue of two entries, cluster request from the local queue of |
|          | four entries, and configuration walk, taken in turn                  |
+----------+----------------------------------------------------------------------+

A source issues only when it holds its reservations (section 5.5). A cluster request that waits on the replica limit stays at the head of the local queue and does not hold back the other sources of priority 4.

5.5 Resource Reservation
------------------------

A lookup is issued in cycle 2 only when the resources left cover every resource that any of its outcomes can need, so the pipeline never stalls after the tag read. The resources left are worked out in the cycle before each issue cycle. They count the lookup in cycle 3 at its full reservation and the outcome in cycles 5 and 6 at the beats and the message that it still has to push. Reservations that the outcome does not use lapse when it is decided in cycle 4. The resources are given in the following table.

+--------------------+----------------------+----------------------------------------------+
| Resource           | Number per slice     | Used by                                      |
+====================+======================+==============================================+
| miss buffer entry  | ``MISS_ENTRIES``     | a request that misses, is forwarded,         |
|                    |                      | upgrades or is held                          |
+--------------------+----------------------+----------------------------------------------+
| replica entry      | ``MISS_ENTRIES`` - 1 | an entry that holds a cluster request for a  |
|                    |                      | replica line                                 |
+--------------------+----------------------+----------------------------------------------+
| engine credit      | 2                    | an upgrade, or an eviction through the       |
|                    |                      | invalidation engine                          |
+--------------------+----------------------+----------------------------------------------+
| response space     | 5 queue beats and 4  | beats to a cluster port or into the fill     |
|                    | skid credits         | buffer                                       |
+--------------------+----------------------+----------------------------------------------+
| message space      | 2 per channel        | a message to ``mesh_tx``                     |
+--------------------+----------------------+----------------------------------------------+
| outgoing slot      | 4, local slots 12 to | the line of a Data message, an eviction or a |
|                    | 15                   | writeback                                    |
+--------------------+----------------------+----------------------------------------------+

The reservation of each kind of lookup is given in the following table. Channel 0 is the request channel, channel 1 the invalidation channel and channel 2 the response channel.

+--------------------------------------+----------------------------------------------------+
| Lookup                               | Reserved                                           |
+======================================+====================================================+
| cluster request for a home line      | entry, 2 beats for a read or 1 for a write,        |
|                                      | channel 1 space, engine credit for a write         |
+--------------------------------------+----------------------------------------------------+
| cluster request for a replica line   | entry, replica entry, 2 beats for a read, channel  |
|                                      | 0 space                                            |
+--------------------------------------+----------------------------------------------------+
| mesh request                         | entry, channel 1 and channel 2 space, 2 beats and  |
|                                      | an outgoing slot for a GetS, engine credit for a   |
|                                      | WriteReq                                           |
+--------------------------------------+----------------------------------------------------+
| replay                               | as for the request, without an entry               |
+--------------------------------------+----------------------------------------------------+
| Inv                                  | channel 2 space                                    |
+--------------------------------------+----------------------------------------------------+
| fill                                 | outgoing slot, engine credit, 2 beats for a read   |
|                                      | or 1 for a cluster write, channel 2 space for a    |
|                                      | mesh request                                       |
+--------------------------------------+----------------------------------------------------+
| completion                           | 1 beat for a cluster write, channel 2 space for a  |
|                                      | WriteReq                                           |
+--------------------------------------+----------------------------------------------------+
| eviction                             | 2 beats, channel 1 space                           |
+--------------------------------------+----------------------------------------------------+
| configuration walk                   | outgoing slot, engine credit                       |
+--------------------------------------+----------------------------------------------------+

5.6 Miss Buffer
---------------

The miss buffer holds ``MISS_ENTRIES`` entries in each slice. The default is 4 (section 1) and the permitted range is 4 to 12. Every request that misses or must be held takes its own entry. The kinds of entry are given in the following table.

+------------------+------------------------------------------+------------------------------------+
| Kind             | Opened by                                | Ends when                          |
+==================+==========================================+====================================+
| replica miss     | a cluster read that misses a replica     | its Data has been installed and    |
|                  | line, sending GetS                       | returned, or returned once when    |
|                  |                                          | marked                             |
+------------------+------------------------------------------+------------------------------------+
| forwarded write  | a cluster write to a replica line,       | its completion lookup after        |
|                  | sending WriteReq                         | WriteAck                           |
+------------------+------------------------------------------+------------------------------------+
| home miss        | a miss on a home line, sending MemRead   | MemData has been installed         |
+------------------+------------------------------------------+------------------------------------+
| upgrade          | a cluster write that hits a home line    | its completion lookup after the    |
|                  | with sharers, or a WriteReq that hits    | last InvAck                        |
+------------------+------------------------------------------+------------------------------------+
| held             | a request whose line has an open entry,  | its replay                         |
|                  | eviction or writeback                    |                                    |
+------------------+------------------------------------------+------------------------------------+

A new request waits behind the youngest open entry of its line, even when its tag hits, and otherwise behind an open eviction or writeback of its line. The entry records what it waits on, and the youngest entry of each line carries a tail bit. When that entry or outgoing slot is freed, the waiting entry replays its lookup. A replayed request is the oldest of its line and waits only for an eviction or writeback. This keeps the order of requests to one line, holds every request to a line with an open upgrade, keeps a marked miss from taking further requests and keeps a re-read from overtaking a MemWrite.

Replica misses and forwarded writes may use at most ``MISS_ENTRIES`` - 1 entries, so one entry is always left for home lines. The limit counts every entry that holds a cluster request for a replica line, held requests included.

A write completes through the pipeline. When WriteAck or the last InvAck has arrived, the entry issues a completion lookup, which sends the write-done beat to the port or WriteAck to the writer.

A fill never needs a free entry, which avoids a deadlock when every entry waits for a fill. When the victim must be evicted, the eviction takes an outgoing slot (section 6.6), and the fill waits until the way is freed, reads its line from the fill buffer again and replays. The requests that waited for the filled line replay once it has been installed.

6. Coherence
============

6.1 Messages and Channels
-------------------------

The slice that is home for a line keeps the only directory state for it, which is the sharer vector in its tag word. Clusters and memory exchange the messages given in the following table on three virtual channels of the mesh. Type codes, flit layouts and credit rules are given in the Leie-LLC Interface Specification, section 3.

+-------------+--------------+----------------+---------------+-----------------------------------------+
| Message     | Channel      | From           | To            | Purpose                                 |
+=============+==============+================+===============+=========================================+
| GetS        | request      | replica holder | home          | read a line                             |
+-------------+--------------+----------------+---------------+-----------------------------------------+
| WriteReq    | request      | writer         | home          | write one 64-bit word with byte enables |
+-------------+--------------+----------------+---------------+-----------------------------------------+
| Config      | request      | any node       | this cluster  | configuration packet                    |
+-------------+--------------+----------------+---------------+-----------------------------------------+
| Inv         | invalidation | home           | sharer        | remove a replica                        |
+-------------+--------------+----------------+---------------+-----------------------------------------+
| MemRead     | invalidation | home           | memory        | read a home line                        |
+-------------+--------------+----------------+---------------+-----------------------------------------+
| MemWrite    | invalidation | home           | memory        | write back a dirty home line            |
+-------------+--------------+----------------+---------------+-----------------------------------------+
| InvAck      | response     | sharer         | home          | Inv done                                |
+-------------+--------------+----------------+---------------+-----------------------------------------+
| Data        | response     | home           | requester     | line for a GetS                         |
+-------------+--------------+----------------+---------------+-----------------------------------------+
| WriteAck    | response     | home           | writer        | WriteReq done                           |
+-------------+--------------+----------------+---------------+-----------------------------------------+
| MemData     | response     | memory         | home          | line for a MemRead                      |
+-------------+--------------+----------------+---------------+-----------------------------------------+
| MemWriteAck | response     | memory         | home          | MemWrite done                           |
+-------------+--------------+----------------+---------------+-----------------------------------------+
| ConfigAck   | response     | this cluster   | Config sender | configuration done                      |
+-------------+--------------+----------------+---------------+-----------------------------------------+

A message on the invalidation channel is answered only on the response channel. A response is always sunk, because its landing place was reserved when its request was sent. MemRead and MemWrite travel on the invalidation channel so that a home's memory traffic never waits behind GetS messages that depend on it. On the request channel, two busy homes that each hold the other's GetS would deadlock.

``mesh_rx`` steers received messages as given in the following table.

+-----------------------+----------------------------------------------------+
| Message               | Destination                                        |
+=======================+====================================================+
| GetS, WriteReq        | slice addr[7:6], as a home line                    |
+-----------------------+----------------------------------------------------+
| Inv                   | slice (addr[7:6] + rot_id) mod 4, as a replica     |
|                       | line                                               |
+-----------------------+----------------------------------------------------+
| Data, MemData         | fill buffer slot in the id field, then its slice   |
|                       | once both halves are written                       |
+-----------------------+----------------------------------------------------+
| WriteAck, MemWriteAck | slice and local slot in the id field               |
+-----------------------+----------------------------------------------------+
| InvAck                | invalidation engine entry in the id field          |
+-----------------------+----------------------------------------------------+
| Config                | configuration decoder                              |
+-----------------------+----------------------------------------------------+

6.2 Reads
---------

The handling of reads is given in the following table.

+--------------------------------+--------------------------------------------------------------+
| Case                           | Action                                                       |
+================================+==============================================================+
| cluster read hit               | the line is returned                                         |
+--------------------------------+--------------------------------------------------------------+
| cluster read miss, replica     | GetS to the home cluster, then the Data is installed as a    |
| line                           | replica and returned. With replication disabled the Data is  |
|                                | returned and not installed.                                  |
+--------------------------------+--------------------------------------------------------------+
| cluster read miss, home line   | MemRead, then the MemData is installed as a clean writable   |
|                                | home line and returned                                       |
+--------------------------------+--------------------------------------------------------------+
| remote GetS hit at home        | Data through an outgoing slot, the requester's sharer bit is |
|                                | set, and the line becomes read-only with its dirty bit kept  |
+--------------------------------+--------------------------------------------------------------+
| remote GetS miss at home       | MemRead, then the line is installed read-only with the       |
|                                | requester's bit set, and Data is sent                        |
+--------------------------------+--------------------------------------------------------------+

A GetS that hits a writable home line makes it read-only again. Otherwise a later home write would be a plain write with no Inv, and the new sharer would keep the old value.

6.3 Writes and Upgrades
-----------------------

The handling of writes is given in the following table.

+--------------------------------+--------------------------------------------------------------+
| Case                           | Action                                                       |
+================================+==============================================================+
| write hit, writable home line  | the word is merged, the dirty bit is set and the write is    |
|                                | done                                                         |
+--------------------------------+--------------------------------------------------------------+
| write hit, read-only home line | the line is upgraded. The read-only bit is cleared, the word |
|                                | merged, the dirty bit set, the vector cleared and the old    |
|                                | vector passed to the invalidation engine. The write is done  |
|                                | after the last InvAck, or at once when the vector was empty. |
+--------------------------------+--------------------------------------------------------------+
| write miss, home line          | MemRead, then the line is installed dirty with the word      |
|                                | merged and the write is done                                 |
+--------------------------------+--------------------------------------------------------------+
| write to a replica line, hit   | WriteReq to the home cluster, and the write is done when     |
| or miss                        | WriteAck arrives                                             |
+--------------------------------+--------------------------------------------------------------+
| remote WriteReq hit at home    | handled as an upgrade whose vector also holds the writer,    |
|                                | even when no sharer is set, so WriteAck follows the writer's |
|                                | InvAck                                                       |
+--------------------------------+--------------------------------------------------------------+
| remote WriteReq miss at home   | MemRead, then the line is installed dirty with the word      |
|                                | merged, and WriteAck is sent at once                         |
+--------------------------------+--------------------------------------------------------------+

The home invalidates every cluster in the vector. A cluster that writes to a replica line therefore loses its own replica before its WriteAck arrives. While an upgrade is open, every request for the line waits in the miss buffer and replays when the upgrade ends.

6.4 Invalidation at a Replica Holder
------------------------------------

An Inv is looked up in the slice that holds the replicas of its line. The slice invalidates the line if present, marks an open replica miss for the line, and sends InvAck to the sender whether the line was present or not. Replicas are clean and may be dropped silently, so an Inv for an absent line is normal.

A marked miss returns its Data once to the request that opened it and does not install it, because the home may already hold newer data. A marked miss takes no further requests. A request that waited on it replays after it ends, misses and sends its own GetS.

6.5 Memory
----------

A home line is read from memory with MemRead and written back with MemWrite. Memory messages carry destination cluster 0, and the mesh steers them by address. The outgoing line of a writeback stays in its outgoing slot until MemWriteAck arrives.

6.6 Eviction
------------

A fill that needs a way evicts the victim chosen as in section 2.4. The handling of each kind of victim is given in the following table.

+----------------------------------+----------------------------------------------------------+
| Victim                           | Action                                                   |
+==================================+==========================================================+
| invalid way or replica           | dropped without a message                                |
+----------------------------------+----------------------------------------------------------+
| clean home line without sharers  | dropped without a message                                |
+----------------------------------+----------------------------------------------------------+
| dirty home line without sharers  | the way is marked busy and a free outgoing slot 12+j is  |
|                                  | taken. The eviction lookup copies the line to slot 12+j, |
|                                  | sends MemWrite with id and slot 12+j, and invalidates    |
|                                  | the way. The slot is held until MemWriteAck.             |
+----------------------------------+----------------------------------------------------------+
| home line with sharers           | the vector goes to the invalidation engine, the way is   |
|                                  | marked busy and a free outgoing slot waits for           |
|                                  | ``upg_done``. The eviction lookup then writes the line   |
|                                  | back as above if it is dirty and invalidates the way.    |
+----------------------------------+----------------------------------------------------------+

The fill waits until the way is freed, then reads its line from the fill buffer again and replays. A request for the evicted line waits behind the outgoing slot, so a re-read cannot overtake the MemWrite on the unordered mesh, and after MemWriteAck it reads memory. Evictions and writebacks never use a miss buffer entry. The configuration walk empties ways by the same path.

7. Configuration
================

A Config packet addressed to this cluster sets the rotational ID, the disabled ways and replication enable, and can ask for a flush. Its fields and the reset values of the registers are given in the Leie-LLC Interface Specification, section 4. The configuration decoder queues up to two packets behind the one in progress. A further packet waits at the head of the request channel in ``mesh_rx``, and the mesh requests behind it wait too. The decoder handles a packet in the following steps, counted from the Config flit on ``mesh_in`` as cycle 0 when no request is queued ahead of it:

1. Stop. The decoder takes the packet from its queue and applies the new ``way_disable`` at once, so a newly disabled way gets no further allocation from cycle 4 in the slices. ``clP_req_ready`` is low at every port from cycle 6. Mesh requests and Invs continue to be served.
2. Drain. The decoder waits until every cluster request already accepted has finished and every upgrade open at the packet's arrival has ended. A request has finished when its last beat has entered the port response buffer. The upgrades open at arrival are the busy engine entries and any upgrade in the engine's input register. Requests that arrive later from the mesh, and the upgrades they open, are not waited for, so steady remote traffic cannot prolong the drain.
3. Apply. Two cycles after the drain is complete, the new rotational ID and replication enable take effect, and one cycle later ``walk_start`` starts a walk of all 64 sets in every slice. The walk invalidates every replica when the rotational ID changed or replication was turned off, and empties the newly disabled ways. A flush empties every way, writing back dirty home lines, invalidating the sharers of home lines and dropping replicas, and the packet's other fields are applied as in any packet. A walk is made only when the rotational ID changes, replication is turned off, a way is newly disabled or flush is set. Any other packet is acknowledged without a walk. Each walk lookup starts at most one eviction, and a set is looked up again until none of its lines needs one.
4. Acknowledge. A slice raises ``walk_done`` when its walk has passed set 63 and no outgoing slot holds an eviction or writeback. ConfigAck goes to the packet's source three cycles after the last ``walk_done``, once ``mesh_tx`` has a response-channel credit and gives it its turn. The cluster ports reopen two cycles after the ConfigAck flit.

The time from the Config flit to the ConfigAck flit is about 10 + D + W + 3 + A cycles, with the terms given in the following table.

+--------+--------------------------------------------------------------------------+
| Term   | Meaning                                                                  |
+========+==========================================================================+
| D      | drain, from the start of the drain until every accepted request has      |
|        | finished and every upgrade open at arrival has ended                     |
+--------+--------------------------------------------------------------------------+
| W      | walk, from ``walk_start`` to the last ``walk_done``. It takes at least   |
|        | 256 cycles, because a slice issues a walk lookup every four cycles, and  |
|        | longer when sets are looked up again or evictions wait for InvAcks and   |
|        | MemWriteAck.                                                             |
+--------+--------------------------------------------------------------------------+
| A      | wait for a response-channel credit and the turn of ``mesh_tx``, up to 26 |
|        | cycles while the router returns credits                                  |
+--------+--------------------------------------------------------------------------+

The time has no fixed bound, because the drain and acknowledge terms grow with the clusters' response stalls, the memory and InvAck latencies and the packets queued ahead. The testbench checks every ConfigAck against a bound of 6,000 cycles after its Config, with memory and InvAck latencies of 2 to 300 cycles. The slowest packet of the ``+test=config`` run took 1,068 cycles.

The mesh is served during the drain because two clusters configured at the same time would otherwise each hold the other's GetS. The drain waits for every accepted cluster request, because a request accepted before a change of rotational ID was sent to the slice of the old ID, and after the change another address would hit its line.

A Config that arrives during the reset walk waits in the decoder's queue until every slice has raised ``init_done``, because a slice ignores ``walk_start`` while its reset walk runs.

Before a reset of this block alone, the chip stops all requests to the cluster, from its cores and from other clusters, sends a Config with flush set, and waits for ConfigAck. Without these steps dirty home lines and the sharer vectors are lost, and other clusters keep replicas that no home will invalidate.

8. Clocks
=========

The block has one clock port ``clk`` and no generated or asynchronous clocks. The constraints name its clock by mode as given in the following table.

+-----------+--------------+---------+-------------------+------------------+
| Mode      | Clock        | Period  | Setup uncertainty | Hold uncertainty |
+===========+==============+=========+===================+==================+
| ``func``  | ``core_clk`` | 1.0 ns  | 30 ps             | 8 ps             |
+-----------+--------------+---------+-------------------+------------------+
| ``shift`` | ``scan_clk`` | 10.0 ns | 30 ps             | 8 ps             |
+-----------+--------------+---------+-------------------+------------------+

Setup is met at the slow corner (SS, 0.63 V, 100 C) and hold at every corner, with 5% OCV derates. The clock tree has an insertion delay of at most 580 ps and a skew of at most 100 ps among the port registers. Clock gates are ICG cells behind the ``leie_clock_gate`` wrapper.

The slice's clock tree is built from BUFx12_ASAP7_75t_L cells by the flow's tree builder, with clock wires estimated on M5. The top's tree is built by the flow's own script, and the tree builder is not run for it. Each clock gate's registers are split by place into leaves, each leaf gets a copy of its gate at its centre (a leaf buffer for ungated registers), and an H-tree of BUFx12_ASAP7_75t_L buffers over the band drives the leaves from a trunk that starts at the clock pin. The SRAMs' clock pins stand at the far ends of the macros, and the slices bring their own insertion delay, so on a shared tree either would set the latency to which the clock gates and all registers are balanced. Their clock pins are therefore taken off the clock net before the tree is built. Each group (the SRAMs, and at the top the slices) then gets a branch of its own: a trunk buffer beside the clock port, delay buffers ahead of it, and one buffer beside each macro's clock pin. Delay buffers are added until the group is clocked at most 20 ps ahead of the registers' mean arrival at SS. A slice counts with the mean of its own tree's arrivals, taken from the minimum and maximum clock tree paths of its timing view, and its branch stops growing where the slice's latest register would come within 40 ps of the 580 ps insertion limit. An SRAM clocked a little early needs less hold delay on its write data pins, and its address paths lose no more than the lead.

The port budgets of the base design and of the change order are given in the following table as external delays in mode ``func``. In mode ``shift`` every port has 4.0 ns of input and output delay. Ports are driven by a BUFx4_ASAP7_75t_R cell and loaded with 5 fF.

+-------------+--------+--------+------------+-------------+
| Ports       | Input  | Output | Input, eco | Output, eco |
+=============+========+========+============+=============+
| ``clP_*``   | 400 ps | 400 ps | 500 ps     | 400 ps      |
+-------------+--------+--------+------------+-------------+
| ``mesh_*``  | 500 ps | 450 ps | 500 ps     | 550 ps      |
+-------------+--------+--------+------------+-------------+
| other ports | 400 ps | 400 ps | 400 ps     | 400 ps      |
+-------------+--------+--------+------------+-------------+

A slice is constrained with 300 ps of input delay and 300 ps of output delay on its signal ports. Each figure is the top register's share of the cycle, made of its clock-to-output or setup time, one buffered band wire and the clock skew at that register. Both ends of each crossing are flops, and timing across the hierarchy is also checked flat.

The flow's own constraints leave ``scan_en`` free, so that hold is repaired on the shift paths as well. Its paths get ten core clock periods for setup and keep their hold check at the launching edge, because ``scan_en`` switches only between shift cycles of the 10 ns scan clock. The sign-off modes set ``scan_en`` by case analysis instead.

9. Reset
========

The reset ``rst_n`` is synchronous and active low. Two flops near its pin reset the top's logic, a third flop for each slice drives that slice's ``rst_n``, and each slice registers it once more. The top's logic therefore enters and leaves reset two cycles after the pin, and a slice's logic four cycles after it. The minimum length of ``rst_n`` is 8 cycles, counted as clock edges that sample ``rst_n`` low. That covers these register stages and the reset delay of the router's end of the mesh link.

The outputs ``clP_req_ready``, ``clP_rsp_valid``, ``mesh_out_valid`` and ``mesh_in_credit`` come from flops that the first edge sampling ``rst_n`` low clears, so they are low from the second cycle of reset. A transfer at that first edge is discarded, because the same edge resets the logic behind the port, and the chip must not count on it. Gating these outputs with the pin itself was tried and rejected, because the path from ``rst_n`` through a gate to the output pins cannot meet the port budgets of 400 ps in and 400 ps out (run ``place-1``). Flits on ``mesh_in`` are ignored while ``rst_n`` is low. Requests and messages in flight are lost. ``clP_rsp_tag``, ``clP_rsp_last`` and ``clP_rsp_status`` are reset to 0.

Cycle 0 is the first cycle in which ``rst_n`` is high. After reset each slice clears its tag macro by a walk of all 64 sets, one set every two cycles, and raises ``init_done`` once its walk has ended and no lookup is in its pipeline. That is 133 cycles after its ``rst_n`` rises when nothing waited, and later when mesh requests or Invs waited for the walk. The data and check-bit macros are not cleared, because a line becomes valid only when a fill has written all of it. ``clP_req_ready`` stays low until every slice has ended its walk and rises in cycle 139, a few cycles later when mesh requests waited for the walk. Mesh requests and Invs that arrive during the walk wait in the input buffers and slice queues and are served after it. A Config that arrives during the walk is taken when the walk has ended (section 7).

Neither end of the mesh link sends a credit pulse before cycle 8, which is later than the internal reset delay of either end. ``mesh_tx`` starts with zero credits and counts the router's pulses. ``mesh_rx`` returns four pulses on each channel, in cycles 8 to 11. The router's end of the link is reset with ``rst_n``, so a reset of the block also restarts the router's credit state. The procedure before a reset of this block alone is given in section 7.

The strap ``strap_cluster_id`` is registered and must be stable from the start of reset.

10. Modes and Scan
==================

The block has the two modes given in the following table.

+-----------+-------------+-----------------------+------------------+
| Mode      | ``scan_en`` | Clock                 | Use              |
+===========+=============+=======================+==================+
| ``func``  | 0           | ``core_clk``, 1.0 GHz | normal operation |
+-----------+-------------+-----------------------+------------------+
| ``shift`` | 1           | ``scan_clk``, 100 MHz | scan chain shift |
+-----------+-------------+-----------------------+------------------+

The design is full scan. Every flop is a muxed scan flop, built from a flop and a scan multiplexer. All resets are synchronous, so the reset logic sits in front of the scan multiplexer like any other data logic. The test enable of every clock gate is tied to ``scan_en``, so all gated clocks run during shift. The SRAM macros are not part of the chains.

Each slice has four balanced chains from ``scan_in[3:0]`` to ``scan_out[3:0]``. The top has 16 chains. Chain i enters at ``scan_in[i]``, passes through chain (i mod 4) of slice (i div 4) and then through a share of the top's flops, and leaves at ``scan_out[i]``. The flow stitches the top's flops in placement order and, once the clock tree is built, orders each chain's flops leaf by leaf, so that most shift paths stay within one leaf of the tree. The top's flops are shared out so that the 16 chains differ in length by at most two flops. The RTL ties ``scan_out`` low and the flow stitches the chains.

11. Floorplan
=============

11.1 Main Sizes
---------------

The die is near-square and laid out around a horizontal band of top-level logic across its middle, with two slices above the band and two below. The main sizes are derived in the following table from the macro abstracts, an estimated cell area and the partition utilization of 56%. They are the outlines of the trial placement of both levels and rest on the fakeram abstracts, so they are estimates. The final die outline is recorded at RTL freeze.

+------------------+----------------------+------------------------------------------------------------+
| Quantity         | Value                | Derivation                                                 |
+==================+======================+============================================================+
| slice macro area | 7,876 um2            | 33.25 x 46.8 (tag) + 4 x 16.72 x 84.0 (data) + 16.72 x     |
|                  |                      | 42.0 (check bits)                                          |
+------------------+----------------------+------------------------------------------------------------+
| slice cell area  | 4,760 um2            | about 3,800 um2 of synthesized cells with scan flops, and  |
|                  |                      | 25% for repair, clock tree and hold buffers                |
+------------------+----------------------+------------------------------------------------------------+
| slice core area  | 22,560 um2           | (7,876 + 4,760) / 0.56                                     |
+------------------+----------------------+------------------------------------------------------------+
| slice die        | 158.112 x 142.56 um  | a core of about 22,560 um2 with a 0.54 um margin, 15 um    |
|                  |                      | wider than tall so that the die is square, sides on the    |
|                  |                      | 0.432 um and 4.32 um grids                                 |
+------------------+----------------------+------------------------------------------------------------+
| band height      | 51.84 um             | fill buffer macro height 46.8 um with rows kept 1.08 um    |
|                  |                      | above and below, on the 4.32 um grid                       |
+------------------+----------------------+------------------------------------------------------------+
| die width        | 336.312 um           | 0.432 + 2 x 158.112 + 9.72 (centre channel) + 9.936 (east  |
|                  |                      | channel)                                                   |
+------------------+----------------------+------------------------------------------------------------+
| die height       | 338.04 um            | 0.54 + 2 x 142.56 + 51.84 + 0.54                           |
+------------------+----------------------+------------------------------------------------------------+
| die area         | 0.114 mm2            | 336.312 x 338.04 um                                        |
+------------------+----------------------+------------------------------------------------------------+

Utilization is the area of the standard cells and macros of a partition divided by its core area. The band holds the top's cells at about 30%, and its utilization is not a target.

11.2 Arrangement
----------------

The slices are placed as four copies of one layout, the layout of slice 2 at north-west in orientation R0, whose band edge is south and inner edge east. Each copy faces the band with that edge, and its inner corner meets the band beside the centre channel. The places are given in the following table.

+-------+------------+-------------+-----------+------------+
| Slice | Place      | Orientation | Band edge | Inner edge |
+=======+============+=============+===========+============+
| 2     | north-west | R0          | south     | east       |
+-------+------------+-------------+-----------+------------+
| 3     | north-east | MY          | south     | west       |
+-------+------------+-------------+-----------+------------+
| 0     | south-west | MX          | north     | east       |
+-------+------------+-------------+-----------+------------+
| 1     | south-east | R180        | north     | west       |
+-------+------------+-------------+-----------+------------+

The west slices meet the west edge of the core. The centre channel between the west and east slices is 9.72 um wide. The east slices are set 9.936 um in from the east edge, and that channel is kept free for the change order. Rows exist only in the band, so the plain channels hold wires only.

11.3 Slice Macros
-----------------

In a slice the macros line the two outer edges, and the logic lines the band edge and the inner edge. The macros are placed as given in the following table, in the frame of the master layout, whose outer edges are north and west. Every fakeram pin lies on the macro's west edge on M4, so orientation MY turns the pins east.

+------------+------------------------------+-------------+----------------------------------+
| Macro      | Place                        | Orientation | Pins                             |
+============+==============================+=============+==================================+
| tag        | south-west corner, next to   | MY          | east, toward the compare logic   |
|            | the band-edge logic          |             |                                  |
+------------+------------------------------+-------------+----------------------------------+
| data 3     | north-west corner            | MY          | east, into a channel of its own  |
+------------+------------------------------+-------------+----------------------------------+
| data 0     | north edge, first pair       | MY          | east, into the pair's channel    |
+------------+------------------------------+-------------+----------------------------------+
| data 1     | north edge, first pair       | R0          | west, into the pair's channel    |
+------------+------------------------------+-------------+----------------------------------+
| data 2     | north edge, second pair      | MY          | east, into the pair's channel    |
+------------+------------------------------+-------------+----------------------------------+
| check bits | north edge, second pair      | R0          | west, into the pair's channel    |
+------------+------------------------------+-------------+----------------------------------+

The pin channels are 8.64 um wide, and the pairs stand 2.16 um apart. Soft blockages keep the placer's cells out of the pin channels between the north-edge macros, which are left to wires and repair buffers. Rows stop 2.16 um beside a macro and 1.08 um above and below it. The north-edge macros take about 112 um of the slice width, which leaves a strip of about 45 um along the inner edge for logic. The tag macro is the macro nearest the compare logic. The slice pins lie on M5 along the band edge, from a quarter of the width to the inner corner, where the crossbars and the other slices meet the slice. A slice routes on M1 to M6 and its macros block M1 to M4, so slice wires pass over the macros on M5 and M6.

11.4 Band and Pins
------------------

The band holds all top-level cells. The two fill buffer macros stand in one column at the band's east end, flush with the core's east edge and 4.32 um inside the band's south and north edges, both in orientation R0 with their pins west. No rows lie east of the column's west edge. The top routes on M1 to M7, so it crosses a slice only on M7.

The pins of the base design are placed as given in the following table.

+--------------------------------+--------+--------------------------------+------------+
| Ports                          | Edge   | Place                          | Layers     |
+================================+========+================================+============+
| ``cl0_*``, ``cl1_*``           | south  | port 0 west and port 1 east of | M7         |
|                                |        | the centre channel, each       |            |
|                                |        | within 110 um of it, and the   |            |
|                                |        | response handshake pins within |            |
|                                |        | 6 um of it                     |            |
+--------------------------------+--------+--------------------------------+------------+
| ``rst_n``,                     | south  | in the mouth of the centre     | M7         |
| ``strap_cluster_id``,          |        | channel                        |            |
| ``scan_en``, ``scan_in``,      |        |                                |            |
| ``scan_out``                   |        |                                |            |
+--------------------------------+--------+--------------------------------+------------+
| ``clk``                        | west   | within 2 um of the band's      | M4 and M6  |
|                                |        | middle                         |            |
+--------------------------------+--------+--------------------------------+------------+
| ``cl2_*``, ``cl3_*``           | west   | within the band                | M4 and M6  |
+--------------------------------+--------+--------------------------------+------------+
| ``mesh_*``                     | north  | above slice 3, west of the     | M7         |
|                                |        | fill buffer column             |            |
+--------------------------------+--------+--------------------------------+------------+

Ports 0 and 1 reach the band through the centre channel, helped by M7 over the south slices. The clock enters at the band's west end, where the trunk starts in the band's first row. The mesh pins reach the band on M7 over slice 3.

11.5 Change Order
-----------------

In the change order the mesh pins move to the north half of the east edge, in the router's pin order. They are packed from the centre of the east edge northward, first along the band and then beside the east channel, because wires that leave the edge beside slice 3 can only run south inside the 9.936 um channel. That channel has no rows, so buffers for the new wires stand in the band. The RTL, partitions, flops, floorplan, power grid and clock tree stay frozen, and at most 10% of the top-level cells are added, resized or moved.

12. Power
=========

Each level has its own grid as given in the following table.

+----------------+------------------------------------------+----------------------------------------------+
| Level          | Layers                                   | Connection                                   |
+================+==========================================+==============================================+
| ``leie_slice`` | M1 and M2 rails along the rows, straps   | supply pins on M6, macro supply pins on M4   |
|                | on M5 and M6                             | joined from M5                               |
+----------------+------------------------------------------+----------------------------------------------+
| ``leie_llc``   | band rails and straps as in a slice,     | joins the slices from M7 onto their M6 pins  |
|                | straps on M7, M8 and M9                  |                                              |
+----------------+------------------------------------------+----------------------------------------------+

The block is fed from the chip's bump array. The bumps of each rail lie on a 40 um grid, staggered by 20 um in both directions against the other rail, with the first VDD bump at (20, 20) um from the die's corner. Each bump is modelled as the source points on the M9 straps under its 16 um pad, and the M9 straps are placed so that two straps of the rail lie under every pad. On the final die of 355.32 x 419.04 um this gives 90 VDD and 80 VSS bumps.

The static drop limit of 2% per rail is shared between the levels, because their drops add. The top is allowed 1.6% and a slice 0.4%. For drop analysis the macros draw the power given in the following table, and the logic draws the power of the workload run's activity.

+-----------------+------------+-------+--------+
| Macro           | Power each | Count | Total  |
+=================+============+=======+========+
| fakeram_256x128 | 6 mW       | 16    | 96 mW  |
+-----------------+------------+-------+--------+
| fakeram7_64x256 | 4 mW       | 6     | 24 mW  |
+-----------------+------------+-------+--------+
| fakeram_256x64  | 3.5 mW     | 4     | 14 mW  |
+-----------------+------------+-------+--------+
| all macros      |            | 26    | 134 mW |
+-----------------+------------+-------+--------+

The macros alone draw about 1.2 W/mm2 on the trial die, so the top grid needs wide M8 and M9 straps.

13. Sign-off Configuration
==========================

The sign-off configurations are given in the following table.

+------------------+----------------+---------+------------------------------------------------------+
| Configuration    | Level          | Variant | Scope                                                |
+==================+================+=========+======================================================+
| ``leie_slice``   | ``leie_slice`` | base    | one hardened slice                                   |
+------------------+----------------+---------+------------------------------------------------------+
| ``leie_llc``     | ``leie_llc``   | base    | the top with four slices                             |
+------------------+----------------+---------+------------------------------------------------------+
| ``leie_llc-eco`` | ``leie_llc``   | ``eco`` | the change order, with its own [frozen] table and    |
|                  |                |         | the eco port budgets of section 8, planned and not   |
|                  |                |         | yet written, since the change order is not started   |
+------------------+----------------+---------+------------------------------------------------------+

Every configuration uses the clocks ``core_clk`` in mode ``func`` and ``scan_clk`` in mode ``shift``. The locked limits hold the clocks by mode, the cell ceilings (44,000 for a slice and 32,000 for the top's own logic), the top's port budgets, the drop limits, the routing layers, the macro powers and two goals on the workload run. The workload run prints ``FIGURE peak_gbps`` and ``FIGURE hit_latency_cycles``, whose goals follow from the throughput and latency in the Leie-LLC Interface Specification, section 2.5. The project's own scripts measure utilization, skew at the port registers, clock insertion delay, the SLVT share (at most 32% of cells), flat timing across the hierarchy, the scan shift through every chain and the four-state reset simulation.

14. Findings of the Protocol Models
===================================

The message model and the slice pipeline model (``make model``) check ownership, data values, order and deadlock at the smallest sizes at which requests collide. Their sizes, the decisions they required and what they leave out are recorded in the Leie-LLC Protocol and Pipeline Models document. Both models found a deadlock in a reservation rule of the first plan, and the slice is built to the corrected rules given in the following table.

.. list-table:: Rules corrected by the models
   :header-rows: 1

   * - Rule of the first plan
     - Counterexample
     - Rule as built
   * - A fill reserves a free miss entry before it issues.
     - One home line misses and sends MemRead, two GetS for it take the remaining entries, MemData arrives and the fill finds no free entry, so the slice stops.
     - A fill reserves no miss entry. A victim that must be written back or invalidated uses one of the outgoing slots 12 to 15 (section 6).
   * - An Inv reserves a free miss entry before it issues.
     - Two homes each upgrade a line that the other holds, each then fills its miss buffer with reads held behind its own upgrade, and neither Inv can issue, so neither upgrade closes.
     - An Inv reserves only response space for its InvAck (section 5.5).

The models also showed that the other rules hold, each by a variant that breaks it and fails: the MISS_ENTRIES-1 limit for replica misses, MemRead and MemWrite on channel 1, the eviction of a home line with sharers and the writeback of a dirty one (R3), a GetS to a written line (R4), an Inv ahead of Data (R5) and the write-back register bypasses (R2). The model documentation gives each counterexample as a sequence at the block's ports. The bench run ``full_miss_buffer`` replays the fill counterexample in each slice, message by message, with ``MISS_ENTRIES`` - 1 GetS from other clusters waiting behind the home miss. The same run replays the Inv counterexample in each slice, with ``MISS_ENTRIES`` - 1 reads waiting behind the upgrade while its InvAck is held. The bench runs ``deadlock``, ``upgrade``, ``eviction`` and ``inv_race`` drive the situations of the other variants, but their sequences have not yet been written into the bench one by one.
