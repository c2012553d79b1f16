==========================================
Slice scan and clock tree, C1 and B1 to B4
==========================================

These runs added scan to ``mpa_slice`` and built its clock tree. C1 ran at 00:47
on the placement of that time, and B1 to B4 from 01:23 to 01:32 on a netlist of
the RTL as of about 01:20 (16,319 registers, 556 of them with an asynchronous
reset, and 262 clock gates), with eight threads. All of them ran on the working
tree of that day, before the commit that carries the scan, clock tree and route
hooks.

C1, a trial of the hooks
========================

C1 built the tree with the stock settings and repaired timing in the hook after
the tree (``flow/hooks/cts_repair.tcl``), which reads the constraints again with
the clocks propagated and adds 25 ps of hold uncertainty at the SRAM clock pins.
After repair it met setup with +13.2 ps and hold with +8.5 ps, with 3,963 hold
buffers. The flow's own report after the tree is written before the hook, so it
showed -182 ps at the output ports, captured by an ideal clock. Read from the
database after the hook, those ports met.

The stock tree did not fit the slice's budget of about 230 ps of insertion. Its
latency ran from 152 to 368 ps, with 217 ps of skew, so the tree was given its
own settings in B2.

B1, scan insertion
==================

Scan flops are swapped in after the floorplan: 15,763 flops for scan flops of
the same drive and threshold, and an AO22 scan multiplexer in front of each of
the 556 flops with an asynchronous reset. The 262 clock gates get ``scan_en`` on
their test enable, which synthesis had tied low. After timing-driven global
placement the flops are stitched into 8 chains (7 of 2,040 cells and one of
2,039), in strips of equal count up the west half and down the east half.

The stitch failed twice at first, because global placement had buffered
``scan_en``, first with buffers and then, once they were allowed, with delay
cells. The stitch now follows the enable through buffers and inverter pairs.

B1's placement missed setup by 58.3 ps on one endpoint. The path runs from
``u_lookup.u_marker.next[1]`` to ``u_lookup.u_marker.verdict_accept`` through 33
levels in 1,021 ps, and its last 23 ps are the scan multiplexer. The rest met at
placement. Hold before repair was -1.6 ps (est.), at the context SRAM's data
input.

B2 to B4, the tree
==================

B2 estimated clock wires on M5, built the tree of SLVT buffers (``BUFx12f`` to
``BUFx4f``, a ``BUFx16f`` root) with a skew target of 40 ps and a slew limit of
50 ps, and took the five SRAM clock pins off the tree before it was built. The
tree had 24.5 ps of skew, but the SRAM clock pins, hung afterwards on the
nearest ungated leaf net, were 55 to 106 um from its driver. That wire alone
came to 108 ps at the fast corner, and the SRAM data inputs missed hold by 118
ps (est.). Repair took 10,287 hold buffers, because the platform's ban on
``*xp*`` cells had also taken the delay cells away from it.

B3 allowed the ``HB*xp67`` delay cells again and gave each SRAM clock pin a
buffer of its own, a copy of the nearest leaf buffer placed 3 um outside the pin
and fed like that leaf. Hold buffers fell to 4,683, of which 3,204 sat on scan
inputs. B4 then ordered each chain again after the tree, keeping its ends:
cells are grouped by the clock net at their clock pin, and the groups are walked
nearest first. A first try in 6 um bands gave 1,918 hold buffers but 4.1 to
9.7 mm of scan wire a chain, and the order by nearest group was kept.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - C1
     - B2
     - B3
     - B4
   * - Clock latency, slow (ps)
     - 152 to 368
     - 214 to 239
     - 230.8 to 256.5
     -
   * - Skew (ps)
     - 217
     - 24.5
     - 25.7
     -
   * - Setup WNS after repair (ps)
     - +13.2
     - +19.9
     - +21.2
     -
   * - Hold buffers at the tree
     - 3,963
     - 10,287
     - 4,683
     - 1,994
   * - Cells after repair
     -
     - 65,174
     - 59,463
     - 56,816
   * - Scan wire, all chains
     -
     -
     - 19 mm
     - 45 mm

B2's tree had 1,356 buffers in 7 to 8 levels and a slew of at most 50.6 ps at
the registers. In B4, each chain changes clock leaf 134 to 286 times and has 3.9
to 8.7 mm of scan wire.

Not checked
===========

The figures of C1 use placement parasitics. The SRAM hold figures rest on the
SRAMs' typical view. B1's 33-level path was left to repair, which rebuilt it (it
met with +47.8 ps in B8). The scan chains were checked by simulation only later,
on B7's and B8's netlists.
