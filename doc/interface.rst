Port-binding unit interface
===========================

The port-binding unit has two header lanes, a request lane from the hosts to the devices and a completion lane
from the devices to the hosts. Each lane takes a 128-bit PCIe header with 16 bits of sideband a cycle from the port
arbiter and hands one header a cycle to the crossbar. A set of per-port status inputs and the quiesce outputs tie it
to the downstream ports, and the fabric manager reaches its registers over APB3. This document gives everything
that you can see at those ports, fully enough to verify the unit from it. The *Port-binding unit specification*
gives the design behind it.

The top module is ``pbu`` with the parameter ``WINDOW_ENTRIES`` (12 to 20), which sets the number of route
entries. Its default is 12 in the released block and its 1.25 GHz speed grade, and 16 in the 16-entry derivative.
Section "Revisions" describes both products beside the released block.

This document describes revision 2. Section "Revisions" lists what revision 1 does instead, and ``ID[31:24]`` tells
the two apart.


Ports
-----

Every output is driven by a flip-flop, except ``scan_out``. Every port on ``clk`` is sampled or changes at the
rising edge of ``clk``, and every APB port at the rising edge of ``pclk``.

====================================  =====  =====  ======  ==============================================================
Port                                  Dir    Width  Clock   Function
====================================  =====  =====  ======  ==============================================================
``clk``                               in     1              core clock, 941 ps (800 ps in the speed grade)
``rst_n``                             in     1              core reset, asserted low, asynchronous
``pclk``                              in     1              APB clock, 10 ns, asynchronous to ``clk``
``presetn``                           in     1              APB reset, asserted low, asynchronous
``req_in_valid``                      in     1      clk     a request header is offered
``req_in_hdr``                        in     128    clk     request header, DW0 in bits 127:96
``req_in_sb``                         in     16     clk     request sideband
``req_in_ready``                      out    1      clk     the request lane can take a header
``cpl_in_valid``                      in     1      clk     a completion header is offered
``cpl_in_hdr``                        in     128    clk     completion header
``cpl_in_sb``                         in     16     clk     completion sideband
``cpl_in_ready``                      out    1      clk     the completion lane can take a header
``req_out_valid``                     out    1      clk     a request decision is presented
``req_out_hdr``                       out    128    clk     forwarded request, local completion or discarded header
``req_out_sb``                        out    16     clk     request egress sideband
``req_out_ready``                     in     1      clk     the crossbar takes the request egress
``cpl_out_valid``                     out    1      clk     a completion egress header is presented
``cpl_out_hdr``                       out    128    clk     completion, completer abort, MSI write or discarded header
``cpl_out_sb``                        out    16     clk     completion egress sideband
``cpl_out_ready``                     in     1      clk     the crossbar takes the completion egress
``port_present``                      in     16     clk     presence detect state of each downstream port
``port_link_up``                      in     16     clk     data link layer active state of each downstream port
``port_posted_empty``                 in     16     clk     no posted write is in flight to or from the port's device
``port_quiesce``                      out    16     clk     a move or an unbind of the port runs
``paddr``                             in     12     pclk    APB byte address
``psel``                              in     1      pclk    APB select
``penable``                           in     1      pclk    APB access phase
``pwrite``                            in     1      pclk    APB write
``pwdata``                            in     32     pclk    APB write data
``prdata``                            out    32     pclk    APB read data
``pready``                            out    1      pclk    APB transfer done
``pslverr``                           out    1      pclk    APB error
``scan_en``                           in     1              scan shift enable
``scan_mode``                         in     1              test mode
``scan_in``                           in     16             scan chain inputs, chain 15 on ``pclk``
``scan_out``                          out    16             scan chain outputs, low until the chains are stitched
====================================  =====  =====  ======  ==============================================================

``port_present``, ``port_link_up`` and ``port_posted_empty`` are synchronous to ``clk``.


Lane transfers
--------------

A header moves on a lane at a rising edge of ``clk`` where both its valid and its ready are high. Each ready comes
from a flip-flop and never depends on the valid of the same cycle. The unit asks nothing else of the sender, which
may raise or drop valid at any edge.

On the egress, a header and its sideband stay on the outputs with valid high until the crossbar takes them, and
headers leave each lane in the order they were decided. Each lane's egress holds two headers. Valid falls without a transfer only when ``rst_n`` is
asserted.

A header accepted at edge *n* is presented with its egress valid high from edge *n* + 4 when its lane does not
stall. Each lane takes one header a cycle, and a lane's ready can fall for these reasons only:

* its egress is full because the crossbar holds its ready low,
* a tracker bank holds five or more pending writes, and the completion lane then stalls as well,
* a completer abort or MSI write has waited 16 cycles for a bubble, which drops ``cpl_in_ready`` for one cycle,
* a configuration write or shadow operation takes a bubble of the request lane,
* the core domain is in reset.

Every request accepted leaves ``req_out`` as exactly one header. Every completion accepted leaves ``cpl_out`` as
exactly one header, and the completer aborts and MSI writes that the unit builds leave ``cpl_out`` in addition.


Header fields
-------------

Headers follow the PCIe TLP layout. DW0 is ``hdr[127:96]``, DW1 ``hdr[95:64]``, DW2 ``hdr[63:32]`` and DW3
``hdr[31:0]``. The unit reads the fields below and carries every other bit unchanged.

================  ==================  ===========================================================================
Field             Bits                Use
================  ==================  ===========================================================================
Fmt               DW0[31:29]          header kind
Type              DW0[28:24]          header kind
TC                DW0[22:20]          kept in the tracker entry, copied into local completions and aborts
Attr[2]           DW0[18]             as TC
TD, EP            DW0[15], DW0[14]    carried unchanged, and EP set makes a CfgWr0 poisoned (rule 3)
Attr[1:0]         DW0[13:12]          as TC
Length            DW0[9:0]            byte count of a read and bytes carried by a completion, 0 means 1,024 DW
Requester ID      request DW1[31:16]  kept in the tracker entry
Tag               request DW1[15:8]   tracker index with the host
Last BE           request DW1[7:4]    byte count of a read
First BE          request DW1[3:0]    byte count and lower address of a read, byte enables of a configuration write
Address           request DW2, DW3    ``address[31:2]`` in DW2 of a 3-DW header, ``address[63:32]`` in DW2 and
                                      ``address[31:2]`` in DW3 of a 4-DW header
Bus               config DW2[31:24]   routing of type 1 configuration requests
Device            config DW2[23:19]   virtual bridge of a type 0 configuration request
Function          config DW2[18:16]   must be 0 for a type 0 configuration request
Register          config DW2[11:2]    extended register in [11:8], register in [7:2], the dword offset
Data              config DW3          the data of a configuration write
Completer ID      cpl DW1[31:16]      carried unchanged
Status            cpl DW1[15:13]      000 SC, 001 UR, 100 CA
Byte Count        cpl DW1[11:0]       carried unchanged, 0 means 4,096
Requester ID      cpl DW2[31:16]      compared with the tracker entry
Tag               cpl DW2[15:8]       tracker index with the host
Lower Address     cpl DW2[6:0]        bytes carried and the next lower address of a split completion
================  ==================  ===========================================================================

================  =========  ==========  ==========================
Kind              Fmt        Type        Class
================  =========  ==========  ==========================
MRd32             000        00000       non-posted
MRd64             001        00000       non-posted
MWr32             010        00000       posted
MWr64             011        00000       posted
IORd              000        00010       non-posted
IOWr              010        00010       non-posted
CfgRd0            000        00100       non-posted
CfgWr0            010        00100       non-posted
CfgRd1            000        00101       non-posted
CfgWr1            010        00101       non-posted
Msg               001        10rrr       posted
MsgD              011        10rrr       posted
Cpl               000        01010       completion
CplD              010        01010       completion
FetchAdd          010, 011   01100       non-posted
Swap              010, 011   01101       non-posted
CAS               010, 011   01110       non-posted
other             any other  any other   posted if Fmt[1] is 1, else non-posted
================  =========  ==========  ==========================

FetchAdd, Swap and CAS are the AtomicOps. They carry data, so Fmt[1] is set, but they are non-posted and get a UR
completion.


Sideband
--------

Every sideband bit has a meaning. Each parity bit is even parity over one double word of the header, so the XOR of
the double word and its parity bit is 0.

=================  =======  ========================================================================================
Signal             Bits     Meaning
=================  =======  ========================================================================================
``req_in_sb``      [15:12]  parity of DW0 in bit 15, DW1 in bit 14, DW2 in bit 13 and DW3 in bit 12
``req_in_sb``      [11:2]   payload handle, passed to ``req_out_sb[15:6]`` when the request is forwarded or discarded
``req_in_sb``      [1:0]    source host, 0 to 3
``cpl_in_sb``      [15:12]  parity of DW0 to DW3, as on ``req_in_sb``
``cpl_in_sb``      [11:4]   payload handle, passed to ``cpl_out_sb[15:8]`` on the header that the lane emits for it
``cpl_in_sb``      [3:0]    source downstream port, 0 to 15
``req_out_sb``     [15:6]   payload handle, 0 on a local completion
``req_out_sb``     [5:4]    kind: 00 forward to a port, 01 local completion to a host, 10 discard marker, 11 never
``req_out_sb``     [3:0]    destination port when forwarded, ``{2'b00, host}`` on a local completion or discard marker
``cpl_out_sb``     [15:8]   payload handle, 0 on a generated header
``cpl_out_sb``     [7:6]    kind: 00 forwarded completion, 01 completer abort, 10 MSI write, 11 discard marker
``cpl_out_sb``     [5:2]    source port, which for an abort or MSI write is the port that the sequence moved
``cpl_out_sb``     [1:0]    destination host
=================  =======  ========================================================================================

A discard marker carries the header as received. Its payload handle tells the crossbar which payload to free. On
``cpl_out`` it names the host of the source port's binding, and for an unbound port its host field has no
meaning.


Request lane outcomes
---------------------

The first rule that applies decides a request's outcome.

====  =================================================  ==============================  =====================
Rule  Request                                            Egress header                   Counter
====  =================================================  ==============================  =====================
1     any double word fails its parity check             discard marker                  ``PARITY_REQ``
2     CfgRd0 or CfgWr0 with device 16 or above or        UR completion                   ``UNSUPPORTED``
      function other than 0
3     CfgRd0 or CfgWr0 otherwise                         CplD with the data for a read,  ``UNSUPPORTED`` for a
                                                         Cpl for a write, status SC,     poisoned CfgWr0
                                                         except a UR completion for a
                                                         poisoned CfgWr0
4     CfgRd1 or CfgWr1 whose bus lies in a route         forwarded, and turned into      ``UNSUPPORTED`` for
      entry's range                                      type 0 when the bus equals the  devices 1 to 31
                                                         entry's secondary bus, except
                                                         a UR completion for devices 1
                                                         to 31 on that bus
5     CfgRd1 or CfgWr1 otherwise                         UR completion                   ``UNSUPPORTED``
6     MRd or MWr whose address lies in a route entry's   forwarded
      window
7     MRd otherwise                                      UR completion                   ``UNSUPPORTED``
8     MWr otherwise                                      discard marker                  ``UNSUPPORTED``
9     IORd, IOWr, AtomicOps and non-posted other         UR completion                   ``UNSUPPORTED``
10    Msg, MsgD, Cpl, CplD and posted other              discard marker                  ``UNSUPPORTED``
====  =================================================  ==============================  =====================

A type 0 configuration request addresses the requesting host's own virtual bridge *vb*, given by the device
number. Only route entries of the requesting host can match, and an entry matches only while its port's
``port_quiesce`` bit is low. If two entries match, the lowest index wins, and the fabric manager must not program
overlapping ranges.

* A type 1 configuration request matches an entry whose secondary bus is at most its bus and whose subordinate bus
  is at least its bus. Memory Space Enable does not gate it.
* A memory request matches an entry whose Memory Space Enable is set and whose memory window or prefetchable window
  holds its address. The memory window holds ``address[31:20]`` from base to limit and only addresses below 4 GB.
  The prefetchable window holds ``address[63:20]`` from base to limit, a 44-bit compare, with ``address[63:32]``
  taken as 0 for a 3-DW header. A window whose base is above its limit is closed.

A forwarded request leaves unchanged except for the type 0 conversion, which clears Type[0]. The allocation of a
forwarded non-posted request takes effect in the tracker at its edge 5.

A poisoned CfgWr0 changes no shadow word and no route entry, and its UR completion carries the addressed bridge's
Completer ID. The bridges have no ARI Forwarding, so on a secondary bus only device 0 is forwarded, as the PCI
Express Base Specification requires of a downstream port (section on device numbers in the configuration rules). A
request to a bus beyond the secondary bus is forwarded as type 1 whatever its device.

Local completions
~~~~~~~~~~~~~~~~~

=================  ===========================================================================================
Field              Value
=================  ===========================================================================================
Fmt and Type       CplD (010, 01010) for an answered configuration read, Cpl (000, 01010) otherwise
TC, Attr           from the request, other DW0 bits 0
Length             1 for CplD, 0 for Cpl
Completer ID       ``{VS_BUS[host], vb as a 5-bit device, 3'b000}`` under rule 3, ``{VS_BUS[host], 8'h00}`` otherwise
Status             SC under rule 3 except for a poisoned CfgWr0, UR otherwise
BCM                0
Byte Count         4
Requester ID, Tag  from the request
Lower Address      0
DW3                the configuration data of a CplD, 0 otherwise
=================  ===========================================================================================

Tracker entries
~~~~~~~~~~~~~~~

Each host and tag owns one entry. The entry of a forwarded non-posted request holds these fields.

=======  ======================  ================================================================================
Bits     Field                   Value
=======  ======================  ================================================================================
[63:48]  requester ID            from the request
[47:44]  destination port        the matching route entry's port
[43:32]  remaining byte count    0 means 4,096
[31:25]  lower address           ``{address[6:2], offset of the first enabled byte}`` for MRd, 0 for configuration
[24:22]  attributes              ``{Attr[2], Attr[1:0]}``
[21:19]  traffic class           TC
[18:16]  kind                    0 MRd, 1 CfgRd, 2 CfgWr, others reserved
[15:0]   issue time              ``TICK`` in the cycle after the request's edge 3
=======  ======================  ================================================================================

The byte count of a configuration request is 4. The byte count of an MRd follows the PCIe rules:

* With Length 1, it is the span from the first to the last enabled byte of First BE, and 1 when First BE is 0000.
* With a longer Length, it is Length times 4, less the disabled bytes below the first enabled byte of First BE, less
  the disabled bytes above the last enabled byte of Last BE. A byte enable of 0000 counts as no disabled bytes.

The offset of the first enabled byte is 0 when First BE is 0000.

``TICK`` is a free-running 16-bit count that advances once every 1,024 cycles of ``clk``.


Completion lane outcomes
------------------------

The host of a completion is the host that the source port is bound to, and its tracker entry is that host's entry
for the completion's tag. The first rule that applies decides the outcome.

====  =============================================================  =================  =======================
Rule  Completion                                                     Egress header      Counter
====  =============================================================  =================  =======================
1     any double word fails its parity check                         discard marker     ``PARITY_CPL``
2     not Cpl or CplD                                                discard marker     ``UNEXPECTED``
3     the source port is not bound                                   discard marker     ``UNEXPECTED``
4     the source port is in its late-completion wait                 discard marker     ``LATE``
5     the entry is not valid at the completion's last stage          discard marker     ``UNEXPECTED``
6     the entry's requester ID differs from DW2's                    discard marker     ``REQUESTER_MISMATCH``
7     the entry's destination port differs from the source port      discard marker     ``PORT_MISMATCH``
8     otherwise                                                      forwarded
====  =============================================================  =================  =======================

A forwarded completion leaves unchanged. It is the final completion of its request if any of these holds:

* its status is not SC,
* it is a Cpl without data,
* the bytes it carries are at least the remaining byte count.

A completion carries Length times 4 less ``LowerAddress[1:0]`` bytes, with Length 0 meaning 1,024 DW and a
remaining count of 0 meaning 4,096. A final completion clears the entry's valid bit, lowers its port's outstanding
count and raises ``PORT_AGE[port]`` to its age if that is larger. The age is ``TICK`` in the cycle before the completion's
edge 4 less the entry's issue time, modulo 2\ :sup:`16`. Any other forwarded completion writes back the remaining count less the bytes carried,
and the lower address ``(LowerAddress + bytes carried) mod 128``.

The outstanding count of a port is the number of valid entries whose destination port it is, except after a tag
reuse (section "Collisions").


Generated headers
-----------------

The rebind sequencer builds completer aborts and MSI writes. Each takes the first bubble of the completion egress.
A header that has waited 16 cycles drops ``cpl_in_ready`` for one cycle to make a bubble. Generated headers never
displace a completion of the lane.

============  =========================================================  ===========================================
Field         Completer abort                                            MSI write
============  =========================================================  ===========================================
Fmt and Type  Cpl (000, 01010)                                           MWr32 with data (010, 00000)
DW0           TC and Attr from the entry, Length 0                       TC 0, Attr 0, Length 1
DW1           Completer ID ``{VS_BUS[h0], v0 as 5 bits, 3'b000}``,       Requester ID ``{VS_BUS[h], vb as 5 bits,
              status CA, BCM 0, Byte Count from the entry                3'b000}``, tag 0, Last BE 0000, First BE
                                                                         1111
DW2           requester ID, tag and lower address from the entry         ``{MSI_ADDR[h][31:2], 2'b00}``
DW3           0                                                          ``MSI_DATA[h]``
sideband      handle 0, kind 01, the moved port, the entry's host        handle 0, kind 10, the moved port, host *h*
============  =========================================================  ===========================================

Here *h0* and *v0* are the port's old host and bridge, and *h* and *vb* are the host and bridge that the MSI write
reports on. Every abort of a sequence takes ``VS_BUS[h0]`` as it stood when the scan started, while an MSI write
takes ``VS_BUS[h]``, ``MSI_ADDR[h]`` and ``MSI_DATA[h]`` as they stand at the edge where it leaves.


Configuration space of a virtual bridge
---------------------------------------

Each host has sixteen virtual bridges, *vb* 0 to 15. The unit keeps four 64-bit words for each of the 64 bridges,
indexed by ``{host, vb}``. A word that was never written since ``rst_n`` reads as 0. A configuration write applies
its First BE byte enables and then the write mask of each field. Every dword not listed reads 0 and ignores writes.

=======  =================================  ===================  =============================================================
Offset   Contents                           Storage              Host access
=======  =================================  ===================  =============================================================
0x00     device and vendor ID               ``BRIDGE_ID``        read only
0x04     Command in [15:0]                  w0[15:0]             write mask 16'h0546 (bits 1, 2, 6, 8 and 10)
0x04     Status in [31:16]                  constant             reads 16'h0010
0x08     class code and revision            constant             reads 32'h06040000
0x0C     header type                        constant             reads 32'h00010000
0x18     primary bus in [7:0]               w0[39:32]            read and write
0x18     secondary bus in [15:8]            w0[47:40]            read and write
0x18     subordinate bus in [23:16]         w0[55:48]            read and write
0x18     secondary latency timer [31:24]    w0[63:56]            reads 0 whatever w0[63:56] holds
0x20     memory base and limit              w1[31:0]             write mask 32'hFFF0FFF0
0x24     prefetchable base and limit        w1[63:32]            write mask 32'hFFF0FFF0, reads ORed with 32'h00010001
0x28     prefetchable base, upper 32 bits   w2[31:0]             read and write
0x2C     prefetchable limit, upper 32 bits  w2[63:32]            read and write
0x34     capabilities pointer               constant             reads 32'h00000040
0x40     PCIe capability                    constant             reads 32'h01620010
0x44     Device Capabilities                constant             reads 32'h00008000
0x4C     Link Capabilities                  constant             reads ``{4'h0, vb, 24'h500011}``
0x50     Link Control in [15:0]             w3[47:32]            write mask 16'h0003
0x50     Link Status in [31:16]             live                 bits 13, 4 and 0 read the live link, others 0
0x54     slot capabilities                  constant             reads ``{vb, 19'h40040}``
0x58     Slot Control in [15:0]             w3[15:0]             write mask 16'h1028 (bits 3, 5 and 12)
0x58     Slot Status in [31:16]             w3[31:16]            bits 3 and 8 are write one to clear, bit 6 reads the live
                                                                 presence, others read as stored
0x6C     Link Capabilities 2                constant             reads 32'h00000002
=======  =================================  ===================  =============================================================

The unit does not see a downstream link's width or speed, so every bridge reports the smallest link that the PCI
Express Base Specification allows without Link Bandwidth Notification, x1 at 2.5 GT/s. The PCIe capability (0x40 to
0x7C) is that of a switch downstream port with a hot-plug capable slot, and its constant and live fields read as
follows. Link Control, Slot Capabilities, Slot Control and Slot Status are as given above, and every other field
reads 0.

===========================  ==============================================  ==================================================
Register and bits            Field                                           Value
===========================  ==============================================  ==================================================
PCIe Capabilities [15:0]     version, Device/Port Type, Slot Implemented     16'h0162, version 2 and a switch downstream port
Device Capabilities [15]     Role-Based Error Reporting                      1, which the standard asks of every function
Link Capabilities [3:0]      Max Link Speed                                  0001b, 2.5 GT/s
Link Capabilities [9:4]      Maximum Link Width                              000001b, x1
Link Capabilities [11:10]    ASPM Support                                    00b, no ASPM
Link Capabilities [20]       Data Link Layer Link Active Reporting Capable   1, required of a hot-plug capable port
Link Capabilities [22]       ASPM Optionality Compliance                     1, required of every function
Link Capabilities [31:24]    Port Number                                     *vb*, so that the bridges of one host differ
Link Status [3:0]            Current Link Speed                              0001b while bit 13 is set, else 0
Link Status [9:4]            Negotiated Link Width                           000001b while bit 13 is set, else 0
Link Status [13]             Data Link Layer Link Active                     the live link
Link Capabilities 2 [7:1]    Supported Link Speeds Vector                    0000001b, 2.5 GT/s only
===========================  ==============================================  ==================================================

While bit 13 is clear the standard leaves the current speed and the negotiated width undefined, and they read 0, so
that no bridge reports a link that it does not have.

The memory window holds ``address[31:20]`` from ``w1[15:4]`` to ``w1[31:20]``. The prefetchable window holds
``address[63:20]`` from ``{w2[31:0], w1[47:36]}`` to ``{w2[63:32], w1[63:52]}``. Memory Space Enable is bit 1 of
Command. The live link and the live presence of a bridge are ``port_link_up`` and ``port_present`` of its port, and
0 while it has none. A bridge takes its port with the events that a bind or move sets on it, and gives the port up
with the events that a move or unbind sets on it (section "Rebind sequence"). Bits of a stored field outside its
write mask read as stored, and only a ``SHADOW_CTRL`` write of the fabric manager can set them.

Bits w3[63:48] hold the binding, with ``w3[63]`` set when the bridge is bound and ``w3[51:48]`` its port. Hosts
never see them. The sequencer writes them when it rebinds, and the fabric manager can read and write them through
``SHADOW_CTRL``, which changes no routing.

A write to a bound bridge's w0, w1 or w2 also updates its route entry in the same cycle as the shadow write. The
route entry of a bound bridge therefore always holds the fields of its words.


Registers
---------

The registers are 32 bits wide at byte addresses on APB, and every register lives in the ``clk`` domain, so
``rst_n`` resets them and ``presetn`` does not. An address not listed, and any address whose two low bits are not 0,
completes with ``pslverr`` high, reads 0 and ignores writes. A write to a read-only register is ignored without an
error. Fields not listed read 0.

==========  ======================  ==================  ========  ======================================================
Address     Name                    Access              Reset     Fields
==========  ======================  ==================  ========  ======================================================
0x000       ``ID``                  read only           constant  [31:24] version 8'h02, [23:16] ports 8'd16,
                                                                  [15:8] hosts 8'd4, [7:0] ``WINDOW_ENTRIES``
0x004       ``CMD``                 read and write      0         a write starts a command (section "Commands")
0x008       ``STATUS``              read only           0         see the table below
0x00C       ``DRAIN_TIMEOUT``       read and write      16'd64    [15:0] drain time-out in ticks
0x010       ``POSTED_TIMEOUT``      read and write      16'd64    [15:0] posted-write time-out in ticks
0x014       ``TICK``                read only           0         [15:0] current tick
0x018       ``BRIDGE_ID``           read and write      0         dword 0x00 of every virtual bridge
0x020 + 8h  ``MSI_ADDR[h]``         read and write      0         [31:2] MSI address of host *h*, [1:0] read 0
0x024 + 8h  ``MSI_DATA[h]``         read and write      0         [31:0] MSI data of host *h*
0x040 + 4h  ``VS_BUS[h]``           read and write      0         [7:0] bus number of host *h*'s virtual switch
0x050       ``SHADOW_INDEX``        read and write      0         [5:0] bridge ``{host, vb}``, [9:8] word
0x054       ``SHADOW_LO``           read and write      0         word bits 31:0
0x058       ``SHADOW_HI``           read and write      0         word bits 63:32
0x05C       ``SHADOW_CTRL``         write only          0         1 reads the word into ``SHADOW_LO`` and ``SHADOW_HI``,
                                                                  2 writes them to the word, reads 0
0x080 + 4p  ``PORT_STATUS[p]``      read only           live      see the table below
0x0C0 + 4p  ``PORT_AGE[p]``         read, write clears  0         [15:0] largest age in ticks of a final completion
0x100       ``UNEXPECTED``          read, write clears  0         [15:0] count
0x104       ``REQUESTER_MISMATCH``  read, write clears  0         [15:0] count
0x108       ``PORT_MISMATCH``       read, write clears  0         [15:0] count
0x10C       ``LATE``                read, write clears  0         [15:0] count
0x110       ``TAG_REUSE``           read, write clears  0         [15:0] count
0x114       ``UNSUPPORTED``         read, write clears  0         [15:0] count
0x118       ``PARITY_REQ``          read, write clears  0         [15:0] count
0x11C       ``PARITY_CPL``          read, write clears  0         [15:0] count
0x120       ``ABORT_SENT``          read, write clears  0         [15:0] count
0x124       ``ABORT_DROPPED``       read, write clears  0         [15:0] count
0x128       ``UNEXPECTED_SOURCE``   read, write clears  0         [31] held, [3:0] source port of the first completion
                                                                  counted in ``UNEXPECTED`` since the last clear
==========  ======================  ==================  ========  ======================================================

Host *h* is 0 to 3 and port *p* 0 to 15. The counters saturate at 16'hFFFF, and any write clears a counter, a
``PORT_AGE`` or ``UNEXPECTED_SOURCE`` whatever its data. ``UNEXPECTED_SOURCE`` takes the source port of a completion
discarded under rules 2, 3 and 5 of the completion lane only while bit 31 is clear, so it keeps the first one, and
reads 0 when it holds none. A ``SHADOW_CTRL`` transfer completes only when its operation is done, and
``SHADOW_CTRL`` reads and writes the 64 stored bits of the word, without the constant and live bits that hosts see.
``CMD`` reads back its defined fields as last written.

=======  ===================================================================================
STATUS   Meaning
=======  ===================================================================================
[0]      busy, a sequence is running
[3:1]    result code of the last command (section "Commands")
[4]      the last sequence had a drain time-out
[5]      the last sequence dropped its aborts after a posted-write time-out
[11:8]   sequencer state, 0 when idle, other values for diagnosis only
[31:16]  late-completion wait, one bit a port
=======  ===================================================================================

===========  ===================================================================================
PORT_STATUS  Meaning
===========  ===================================================================================
[10:0]       outstanding count
[11]         bound
[13:12]      host, meaningful only while [11] is set
[17:14]      virtual bridge, meaningful only while [11] is set
[18]         quiesce
[19]         late-completion wait
[20]         ``port_present``
[21]         ``port_link_up``
[22]         ``port_posted_empty``
===========  ===================================================================================

Bits [4] and [5] of ``STATUS`` are cleared when a sequence is accepted.

APB transfers
~~~~~~~~~~~~~

The APB slave follows APB3 without ``pstrb`` or ``pprot``. A cycle with ``psel`` high and ``penable`` low is the
setup phase, and the access phase lasts until ``pready`` is high. ``pready`` is low in every setup phase and high
for exactly one ``pclk`` cycle a transfer. ``prdata`` and ``pslverr`` are valid in that cycle. Every transfer
crosses to the ``clk`` domain and back, so it takes several ``pclk`` cycles, and one waits in wait states as long as
the core needs.


Commands
--------

A write to ``CMD`` starts a command. Its fields are ``op`` in [1:0], ``port`` in [7:4], ``host`` in [9:8] and ``vb``
in [15:12]. The result code stands in ``STATUS[3:1]`` before the write's transfer completes, so a read of ``STATUS``
after the write returns it.

===  =============================================================================
op   Command
===  =============================================================================
0    bind the port to bridge ``{host, vb}``, or move it there if it is bound
1    unbind the port
2    end the port's late-completion wait
3    refused as a bad op
===  =============================================================================

The first check that fails gives the result, and a refused command changes nothing else.

====  ==========================  ==========================================================================
Code  Result                      When
====  ==========================  ==========================================================================
1     busy                        a sequence is running, for op 0, 1 or 3
5     bad op                      op is 3
3     bridge in use               bind, and bridge ``{host, vb}`` is bound to another port
2     no free route entry         bind of a port that owns no route entry, and no route entry is free
4     wrong state                 unbind of an unbound port, or end of a wait outside the late-wait step
0     accepted                    otherwise
====  ==========================  ==========================================================================

A move reuses the port's own route entry, so a move is never refused for lack of an entry. With ``WINDOW_ENTRIES``
at 12, at most twelve ports are bound at once. A bind of a thirteenth port is refused with code 2, and a move of a
bound port is still accepted. With 16 or more entries every one of the 16 ports can be bound at once, so code 2
never occurs. A bind of a port to the bridge it already has is accepted and runs the whole sequence.

Op 2 is accepted only while a sequence holds in its late-wait step (``STATUS[11:8]`` = 11) and the op names the
port in that wait, and it is never refused as busy. An accepted op 2 ends the wait at once and starts no sequence.
In every other case op 2 is refused with code 4, also while the scan and its aborts still run after the drain
time-out, because the scan could then abort an entry whose completion the ended wait has let through. A sequence
holds until its port's wait has ended, so no port is in the wait while the sequencer is idle.

Rebind sequence
~~~~~~~~~~~~~~~

An accepted bind or unbind of port *p* sets ``STATUS`` busy and runs these steps. The old binding is *h0* and *v0*
when *p* is bound, and the new one is *h1* and *v1* for a bind.

#. If *p* is bound, ``port_quiesce[p]`` rises. A request whose decision at its edge 3 comes after that edge is not
   forwarded to *p*, which without stalls holds for every request accepted from two edges before the rise on. The
   sequencer waits until no request decided for *p* is left in the lane or its egress, and until, in one cycle,
   *p*'s outstanding count is 0 and ``port_posted_empty[p]`` was high or ``port_link_up[p]`` low at the edge that
   began it, or until ``DRAIN_TIMEOUT`` ticks have advanced since the wait began. A drain that reaches a zero count while the flag
   stays low therefore ends in a drain time-out.
#. On a drain time-out, ``STATUS[4]`` is set and *p* enters its late-completion wait. The tracker is scanned, and
   each valid entry for *p* is cleared and its completer abort queued. When the scan ends, *p*'s outstanding count is
   0. Aborts leave only while ``port_posted_empty[p]`` is high. If an abort waits while the flag stays low for
   ``POSTED_TIMEOUT`` ticks, every abort of the sequence is dropped unsent, ``STATUS[5]`` is set and each is counted
   in ``ABORT_DROPPED``. Each abort sent is counted in ``ABORT_SENT``. The sequence goes on only when the scan has
   ended and every abort has been sent or dropped.
#. After a drain time-out the sequence then waits, with ``STATUS[11:8]`` at 11, until *p*'s late-completion wait has
   ended. A port whose device never answers and whose link stays up therefore holds the sequence until the fabric
   manager sends op 2.
#. Presence Detect Changed and Data Link Layer State Changed are set in the Slot Status of *h0*'s bridge *v0* and
   *h1*'s bridge *v1*, for those that exist. An MSI write is then sent for each of these bridges whose Slot Control
   has Hot-Plug Interrupt Enable (bit 5) set together with Presence Detect Changed Enable (bit 3) or Data Link Layer
   State Changed Enable (bit 12), the old bridge's first. The enables are read from the word that the event's
   read-modify-write writes. A bridge that is both old and new gets one event and at most one MSI write.
   Each bridge's live bits change with its event, ahead of the binding rewrite. A host's configuration read that
   passes the read-modify-write stage after the event reads *p*'s presence and link on the new bridge and 0 on the
   old one, and a read that passes before it reads the bridge as it was. A bridge that is both old and new keeps
   *p*.
#. The binding is rewritten. For a bind, the route entry is loaded from *h1*'s bridge *v1* and the binding word of
   *v1* records *p*. For an unbind, the route entry becomes invalid. The old bridge's binding word, if there is
   one, is cleared, and ``port_quiesce[p]`` falls. ``STATUS`` busy falls at the same edge.

MSI writes come from sequences only. A host's configuration write that raises the hot-plug interrupt condition
while Slot Status bit 3 or 8 is already set sends no MSI write, where the PCI Express Base Specification (section
on software notification of hot-plug events) would send one. A hot-plug driver must therefore set the enables, then
clear Slot Status bits 3 and 8, and then read Slot Status once, and handle any event that it finds set. An event
that a later sequence sets then sends its MSI write as long as the enables stay set, whether or not the status bits
were cleared.

The drain and posted time-outs count advances of ``TICK``. A time-out of *N* ticks expires at the second edge after
the *N*-th advance of ``TICK`` after its wait began, so it lasts between *N* - 1 and *N* times 1,024 cycles and two
more, and a time-out of 0 expires at once. At that edge of the drain time-out ``STATUS[4]`` rises and *p*
enters its late-completion wait, and at that edge of the posted time-out ``STATUS[5]`` rises.

The late-completion wait of a port ends when ``port_link_up[p]`` is low in any cycle after the wait began, or when
the fabric manager's op 2 is accepted. No event is set and no binding changes before it ends, so the wait never
lasts past its sequence, and ``STATUS`` busy stays high until then.

``port_posted_empty[p]`` serves two purposes. Aborts wait behind the port's posted writes toward the host, and the
binding rewrite waits until the old host's posted writes toward the device have been delivered, which the unit
cannot see once they have left its egress. Drive the flag low, therefore, while a posted write is in flight between
the switch and the port's device in either direction. An op 2 accepted while the old host's writes are still queued
lets them reach the device after the move, so end the wait only once the device's link is down or those writes
have drained.


Resets
------

While ``rst_n`` is asserted, ``req_in_ready``, ``cpl_in_ready``, ``req_out_valid``, ``cpl_out_valid`` and
``port_quiesce`` are low. The first four fall asynchronously when ``rst_n`` falls, so no transfer completes at the
edge where the core domain enters reset, and ``port_quiesce`` falls at the first rising edge of ``clk`` in reset. The
core reset clears every header in the lanes, every tracker entry, count, binding, route entry, register, counter and
queued header, and makes every shadow word read as 0.

Let E1 be the first rising edge of ``clk`` after ``rst_n`` rises. Both readies rise at E3, and a header offered from
E1 on is accepted at E4.

While ``presetn`` is asserted ``pready`` is low, and it falls asynchronously when ``presetn`` falls. The lanes and
the registers are not touched. A command that the core had already taken completes there with its response dropped.
The APB side leaves reset at the second rising edge of ``pclk`` after ``presetn`` rises. An access may start in the
first ``pclk`` cycle after that, and it waits in wait states until the core is idle and its acknowledge is low
before it crosses as usual.

An APB transfer during a core reset waits in wait states until the core is out of reset, and then completes. The
core takes no transfer in the first 40 cycles of ``clk`` after the release. A read returns either the answer that
the core gave before the reset or the answer of its repeat after the release, never a mix of the two.


Collisions
----------

These rules give the outcome, or say that the order is free, wherever requests meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Meeting
     - Outcome
   * - An allocation and a completion's clear or write-back on one tracker entry at one edge
     - The allocation wins. The entry holds the new request with its valid bit set.
   * - An allocation and the scan's clear on one entry at one edge
     - The allocation wins, and the scan neither clears the entry nor queues an abort.
   * - A final completion and the scan's clear on one entry at one edge
     - The completion wins, and the scan sends no abort for the entry.
   * - An allocation of a host and tag after the scan has read that entry and before it acts
     - The scan does not clear the entry, because the allocation counts as a change even though the valid bit
       stays set.
   * - A non-posted request of a host and tag whose abort is queued
     - The abort is cancelled at the edge that accepts the request on ``req_in``, whatever the request's
       outcome, and an abort written into its slot at that edge is cancelled too. A forwarded request cancels
       again at its edge 4. A cancelled abort is never sent and is counted in neither ``ABORT_SENT`` nor
       ``ABORT_DROPPED``. An abort that leaves at the cancelling edge or earlier has been sent and is counted in
       ``ABORT_SENT``.
   * - A scan that clears an entry of a host and tag whose new non-posted request has been accepted
     - The entry is cleared and no abort is queued if the request is still in the request lane's skid or in one
       of its stages 1 to 3 at the scan's clear. A forwarded request that has left stage 3 has allocated by then,
       and the scan leaves the new entry alone. For a request answered without allocating that has left stage 3,
       the abort is queued, and the order of its completion on ``req_out`` and the abort on ``cpl_out`` is free.
   * - A non-final write-back and a scan read of one entry
     - The scan takes the forwarded entry, so its abort carries the current byte count.
   * - An allocation of a host and tag whose entry is still valid
     - The entry is overwritten and ``TAG_REUSE`` counts one. The old port's count is not lowered until the
       next scan of that port sets it to 0, so that port's next rebind runs to the drain time-out.
   * - A completion for the old request after a tag reuse
     - If the allocation takes effect before the end of the completion's read cycle, the completion is checked
       against the new entry and may end it. The host reused a tag that was still outstanding, and this is its
       own fault. If the allocation takes effect at that edge or at a later edge that holds the completion in its
       last stage, the completion is discarded and counted in ``UNEXPECTED``, and the new entry is untouched. An
       allocation at the edge where the completion leaves its last stage meets its clear or write-back, and the
       completion is forwarded.
   * - A completion read, a buffered write and a scan read on one bank in one cycle
     - The completion's read comes first, then the buffered write, then the scan read. Completions never wait
       for the scan.
   * - Two completions of one request close together
     - The later one sees the earlier one's write-back, whatever their spacing.
   * - An allocation and a completion's write-back to one bank at one edge
     - Both are buffered, in one slot if they name the same entry, where the allocation is kept. Both lanes
       hold while a bank has five or more pending writes.
   * - A host's configuration write and a sequencer or fabric-manager write to one shadow word
     - Each is applied whole, one after the other, in the order they pass the read-modify-write stage. The
       order of two that arrive in the same cycle is free. Neither is lost, and a write one to clear and an
       event set never undo each other.
   * - A sequencer and a fabric-manager shadow operation offered in the same cycle
     - The sequencer's goes first.
   * - A configuration read of a word whose write is still waiting
     - The read returns the written value.
   * - Configuration writes back to back, also with the ingress skid full
     - Each is applied. A merged word is never replaced while it waits.
   * - A host's write to its new bridge during a bind
     - The route entry holds every write that passed the read-modify-write stage before the binding rewrite,
       and later writes update it as for any bound bridge.
   * - A bind or unbind against live requests to the port
     - Requests decided after ``port_quiesce[p]`` rises get a UR completion or a discard marker, also when a
       stall holds them in the lane across the binding rewrite. Requests decided before it leave the request
       egress before the binding changes.
   * - A bind or unbind against live completions from the port
     - Completions are matched as usual until the drain ends. After a drain time-out, every completion accepted
       after the wait began and before it ends is discarded and counted in ``LATE``. One that was already in the
       lane follows the other rules. It is discarded as unexpected if the scan has cleared its entry, and if it
       writes its entry back at the edge where the scan acts, the abort carries the byte count that it wrote.
   * - A command while a sequence runs
     - The command is refused as busy, except op 2, which is accepted in the late-wait step and refused with code 4
       in every other step (section "Commands").
   * - A clearing write to a counter or ``PORT_AGE`` and an event in the same cycle
     - The clear comes first, so the counter reads 1 and ``PORT_AGE`` holds that completion's age.
   * - A clearing write to ``UNEXPECTED_SOURCE`` and an unexpected completion in the same cycle
     - The clear comes first, so the register holds that completion's source port with bit 31 set.
   * - A host's write to Slot Control that sets the interrupt enables and a sequence's event on the same bridge
     - Both pass the read-modify-write stage in order. If the write passes first, the event sees the enables and
       sends its MSI write. If the event passes first, no MSI write is sent for it and the status bits stay set
       until software clears them. The order of two that arrive in the same cycle is free, as for any two shadow
       writes.
   * - Two generated headers
     - The order of a sequence's aborts among themselves is free. Every abort of a sequence leaves before its MSI
       writes, and the old bridge's MSI write leaves before the new one's.


Revisions
---------

Every product of release 1.5 carries revision 2. Revision 1 differs at the ports as follows.

=============================  ==================================  =============================================
Item                           Revision 2                          Revision 1
=============================  ==================================  =============================================
``ID[31:24]``                  8'h02                               8'h01
Slot Capabilities (0x54)       ``{vb, 19'h40040}``, bit 18 (No      ``{vb, 19'h00040}``
                               Command Completed Support) set
Hot-plug MSI write             Hot-Plug Interrupt Enable and        Hot-Plug Interrupt Enable alone
                               either event enable
``UNEXPECTED_SOURCE`` (0x128)  source port of the first            not mapped, completes with ``pslverr`` high
                               unexpected completion
=============================  ==================================  =============================================

Neither revision sets Command Completed, so a hot-plug driver that finds bit 18 clear in revision 1 waits for it
after every Slot Control write until its own time-out.

16-entry derivative
~~~~~~~~~~~~~~~~~~~

The 16-entry derivative is a product of its own with the function of revision 2 and ``WINDOW_ENTRIES`` at 16. Its
ports, clocks, registers, timing and latencies are those of revision 2, and it differs only where the entry count
shows.

========================  ================================  ==============================================
Item                      16-entry derivative               Released block, revision 2
========================  ================================  ==============================================
``ID``                    ``{8'h02, 8'd16, 8'd4, 8'd16}``   ``{8'h02, 8'd16, 8'd4, 8'd12}``
ports bound at once       all 16                            at most 12
bind result code 2        never occurs                      a bind of a thirteenth port
========================  ================================  ==============================================

Software tells the two products apart by ``ID[7:0]``. A switch carries one of them, never both.


1.25 GHz speed grade
~~~~~~~~~~~~~~~~~~~~

From release 1.5, the speed grade is the released block with the function of revision 2, closed for
a core clock of 800 ps (1.25 GHz) in the released block's outline and with its pins. Its ports, registers, ``ID`` and latencies in cycles are those of
revision 2 at 12 entries, cycle for cycle. It differs in its clock, its port budgets and every time that counts
cycles of ``clk``.

=========================================  ======================  ==========================
Item                                       Speed grade             Released block, revision 2
=========================================  ======================  ==========================
``clk`` period                             800 ps                  941 ps
west port budget (``req_in_*``,            320 ps                  376 ps
``cpl_in_*``, both directions)
east port budget (``req_out_*``,           400 ps                  470 ps
``cpl_out_*``, both directions)
south port budget (``port_*``)             440 ps                  518 ps
scan ports in the functional mode          320 ps                  376 ps
APB and every port in scan shift           4 ns                    4 ns
one tick (1,024 cycles)                    0.82 µs                 0.96 µs
default ``DRAIN_TIMEOUT`` and              52.4 µs                 61.7 µs
``POSTED_TIMEOUT`` (64 ticks)
``TICK`` wraps after                       53.7 ms                 63.2 ms
=========================================  ======================  ==========================

Every budget keeps the released block's share of the cycle. ``ID`` reads the same in both, so software learns the
grade from the system's clock, not from the block. Software that wants a time-out of a given length must scale the
tick count with the clock: 75 ticks in the speed grade last 61.4 µs, about the released block's default.
