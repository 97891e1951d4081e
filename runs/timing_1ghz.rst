Release 1.1's layout timed at 1 GHz
===================================

Run ``timing-1ghz`` times release 1.1's routed database at the grade's
clocks and budgets, changing nothing: ``scripts/time_paths.tcl`` (the
``timing-paths`` target) read the database with the grade's
``constraints/cps_func.sdc`` and ``constraints/cps_shift.sdc``, extracted
its wires and listed every endpoint under 0 ps in func and shift at SS
(setup) and every endpoint under 5 ps at FF (hold), one session a mode
and corner, with clocks propagated, 5% OCV and the uncertainty in. The
database is the ECO's final database of the working build that route-12
was run beside (``build/eco/final``, commit ``ed8c55c``'s ECO); the
clean clone of route-12 was not kept. ``scripts/path_classes.py`` grouped
the endpoints.

========================== ========================= ======================
Mode and corner            Endpoints under the limit Worst slack
========================== ========================= ======================
func SS, setup             2,585 under 0 ps          -148.0 ps
func FF, hold              0 under 5 ps              above 5 ps
shift SS, setup            0 under 0 ps              above 0 ps
========================== ========================= ======================

Setup at SS in func, by class (worst path of each):

================================ ========= ======== =====================================================
Class                            Endpoints Worst ps Worst path
================================ ========= ======== =====================================================
command to the cache SRAMs       18        -148.0   ``u_cmd/head_cmd[36]`` to the data SRAM's ``ce_in``
AXI4 master to free stack        3         -142.9   ``u_axi_master/track_line[2][24]`` to ``u_free_stack/state[0]``
store engine internal            54        -139.7   ``rec_first[1]`` to ``back_line_q[34]``
group loop                       12        -137.5   ``u_decompressor/offset_q[6]`` to ``offset_q[5]``
decompressor unpack              32        -137.4   ``p1_low_q[2]`` to ``p2_field_q[226]``
free stack to AXI4 master        109       -134.6   ``u_free_stack/line_addr[16]`` to an AR clock gate's enable
load engine internal             218       -133.3   ``slot_pushed[2][0]`` to ``push_ptr[19]``
store engine to load engine      38        -122.8   ``u_store_engine/phase[0]`` to ``u_load_engine/held[7]``
store engine to free stack       197       -119.0   ``mark_read[0]`` to ``u_free_stack/held[27]``
AXI4 master to store engine      365       -118.7   ``track_valid[7]`` to ``u_store_engine/u_stage/count[7]``
free-stack pop                   75        -118.4   ``u_free_stack/head_fresh`` to ``u_store_engine/next_sector[28]``
dictionary loop                  642       -118.0   ``u_compressor/in_data_q[251]`` to ``dict_q[257]``
free stack internal              41        -106.1   ``lost[1]`` to ``lost[27]``
AXI4 master internal             70        -92.2    ``track_valid[7]`` to a W clock gate's enable
other unit pairs (15 classes)    249       -82.3    ``u_axi_master/r_id_q[0]`` to ``u_load_engine/table_word[27]``
tag to data                      10        -37.3    ``u_tec/select_tag_line[24]`` to ``write_tag_line[121]``
================================ ========= ======== =====================================================

Ready inputs of the driven channels, worst path from each pin:

================= ========= ==========================================
Pin               Slack ps  Endpoint
================= ========= ==========================================
``m_axi_wready``  -18.4     ``u_axi_master/clockgate$_83/ENA``
``pgo_ready``     +23.0     ``u_decompressor/clockgate$_53/ENA``
``rsp_ready``     +26.4     ``u_cmd/clockgate$_87/ENA``
``m_axi_arready`` +56.6     ``u_axi_master/clockgate$_33/ENA``
``m_axi_awready`` +60.1     ``u_axi_master/aw_head[1]``
``s_axil_rready`` +748.3    ``u_csr/s_axil_arready``
``s_axil_bready`` +763.5    ``u_csr/s_axil_awready``
================= ========= ==========================================

The plan expected about -126 ps on the group loop, -63 ps on the
dictionary loop, about -128 ps on the pop and -47 ps on the AXI4 ready
input. The group loop and the pop are near that, the dictionary loop is
55 ps worse, the ready input 29 ps better, and the failures are not
confined to the loops: every unit has paths between -80 and -150 ps.
The layout was repaired to +49.6 ps at 1.176 ns, and repair stops once
a path meets its clock, so each path that had less than about 176 ps in
hand at 1.176 ns fails here. The list therefore shows which paths the
850 MHz repair left short, not which are short by structure.

The worst path, the command register to the cache SRAMs' chip enable,
ends on a macro pin with the 10% derate of the typical-only view and
the SRAM's setup time::

  Startpoint: u_cmd/head_cmd[36]$_DFFE_PP_
  Endpoint: u_tec/u_data_ram/u_mem
                              -148.0   slack (VIOLATED)

The group loop's path runs from the offset register through the window
select and the pair lengths into a chain of full adders (``FAx1`` cells,
75 ps for the first) back into the offset::

     1    1.5   60.5   75.5 1059.2 v _133931_/SN (FAx1_ASAP7_75t_L)
     2    2.2   89.6   45.2 1144.5 ^ _139291_/CON (FAx1_ASAP7_75t_L)
     2    1.9   60.2   40.2 1226.7 v _139293_/CON (FAx1_ASAP7_75t_R)

To tell structure from repair, release 1.1's RTL was synthesized and
placed afresh at 1.000 ns (run ``route-13``, runs/route_13.rst) before
any RTL change was sized against this list.
