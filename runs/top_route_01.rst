Top route 1: clock tree done, global routing stopped on congestion at the rx pins
===================================================================================

The top was built from an empty work area (``make top-final``, 10 threads,
the flow of commit 4bd1123) against the views of
lane_route_02: the 270 x 296 um die with the SRAM rows stacked on the lanes,
the flow SDC, scan port buffers, the SRAM clock pins on the nearest register
leaf and repair of the worst fifth of the failing endpoints after the tree.

Placement and clock tree
------------------------

Global placement took 20 min and the placed top met setup with ideal clocks
(``worst slack max 0.49`` ps) at 56% utilization. After the tree the repair
started at -77.9 ps (``u_fields.msg_session``) and ended at::

    final | 14 | 892 | 20 | 6 | 53 | +0.0% | -34.961 | -898.9 | -1361.0 | 87 | u_order.u_inflight.result_held_time\[3\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 892 instances: 200 up, 0 up match, 0 down, 692 VT
    [INFO RSZ-0032] Inserted 2870 hold buffers.

The worst setup paths are the SRAM read path of the in-flight table (SRAM
clock to ``result_held_time``) and the field extractor. Hold repair took
30 minutes and 2,870 buffers; its last endpoints were the in-flight SRAMs'
write data inputs (``gen_way[1].u_way.u_ram/wd_in[11]`` at -15.2 ps before
the last passes), the case of design review finding 11. All twelve SRAMs hung
on register leaves 4.5 to 28.1 um from their clock pins.

Global route
------------

Global routing ran its 30 extra passes and stopped with overflow (54 min)::

    M2   1219123   284266   23.32%   11 /  0 / 11956
    M3   1604044   584639   36.45%    0 /  9 /  9519
    M4   1234522   195376   15.83%   10 /  0 /  1641
    M5   1362629   212522   15.60%    0 /  6 /  1329
    M6   1028490   130193   12.66%    6 /  0 /   251
    M7    642515    24107    3.75%    0 /  0 /     0
    [ERROR GRT-0116] Global routing finished with congestion.

Counted in 30 um bins, 3,526 of the 3,554 congestion markers lie in the
bottom 30 um, under the four lanes, and name the ``rx_dataN`` nets and the
nets of their port buffers::

    violation type: Horizontal congestion
        srcs: net:rx_data3[7] net:rx_data3[31] ... net:net11305 net:net11323 ...
        comment: capacity:0 usage:19 overflow:19
        bbox = (197.2200, 1.1400) - (197.7900, 1.7100)

The lanes sit flush with the south core edge, so the only room between a
top ``rx_data`` pin and the lane's own pin above it is the 1.08 um die
margin, where the lane's obstruction leaves no track. The top's flow SDC
gives ``rx_data`` shift's minimum delay of 0, and the top's hold repair then
put delay cells on those nets, beside the lanes rather than under them::

    rx_data3[7] pin x=199.968 -> hold12501 HB4xp67_ASAP7_75t_L at 193.158 5.4
    rx_data0[17] pin x=25.152 -> hold19177 HB4xp67_ASAP7_75t_L at 9.396 1.35
    u_lane3 box 196.032 246.628 y 1.08

Each such net runs sideways under its lane and back. The SRAM channels,
which the placer filled with logic (``runs/sgr_top.png``), showed little
overflow (28 markers).

Second attempt from the same placement
--------------------------------------

With the flow SDC change (commit b69fc75) the clock tree step was run again on
the same placement: the same setup figures (-34.96 ps, -1.36 ns TNS at SS)
and 2,515 hold cells instead of 2,870. Global routing again had to run extra
passes against overflow, and the stop came before it ended. The ``rx_data``
nets still run sideways: each goes first to its port buffer, which the flow
inserts at floorplan and the placer puts beside the lanes, since no row lies
between a lane and the south edge::

    rx_data3[7] pin x=199.968 -> input712 BUFx2_ASAP7_75t_L at 193.104 1.08
    rx_data0[17] pin x=25.152 -> input247 BUFx2_ASAP7_75t_L at 9.504 2.16

Next run
--------

- Give the ``rx_data`` port buffers rows between each lane and the south
  edge, or take the buffers off the nets that go straight from a pin to a
  lane pin, and place each top ``rx_data`` pin under the lane pin that it
  feeds. Judge it at global route before the tree.
- Taking the port buffers off the ``rx_data`` nets with ``remove_buffers``
  after global placement was tried in a work area of its own and stopped
  with ``[ERROR EST-0104] inconsistent parasitics state`` right after the
  scan stitching; it is not kept.
- A global route of the placement alone, before the tree (5 passes), left
  2,592 overflow, 525 of its 726 markers under the lanes and most of the rest
  around the lower SRAM row. A soft placement blockage over the replay banks,
  to keep logic out of their channels, was tried at global placement only and
  is not kept yet.
- M7 carried 3.75% of the demand; the top's long buses could use it.

Detailed routing, GDS and the top's sign-off were not run.
