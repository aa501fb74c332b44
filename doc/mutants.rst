Mutants the testbench cannot see
================================

The testbench drives the engine only at its ports: the feed stream, the eight egress streams with their
``client_ready`` masks, the APB slave, the two resets and the test pins. The partition is tested where it stands,
inside the engine, so its ports are driven by the top and never by the bench. Every macro runs on a fault-free
model, except in the run ``bist_fault``, where the testbench places stuck cells in the SRAM macro models. A mutant
that changes nothing at the engine's ports under those conditions survives every run, however thorough the run is.

The sign-off's mutant check draws 30 mutants over all modules and 20 in control logic at each level. Seven mutants of
the current draw survived the fault-free runs. Mutants 1 and 4 show only with a defective macro, and ``bist_fault``
now catches them, mutant 4 in a run whose register-file models carry a bridged write-mask line. For the other five
we looked for a scenario that the specification defines and that would show the change at a port, and found none.
One changes only what a defective macro would show, three are masked by the top before they reach an engine port,
and one changes ``apb_prdata`` only between transfers. The rates hold with them (see the sign-off reports of both
levels).

.. list-table::
   :header-rows: 1
   :widths: 4 30 26 40

   * - #
     - Place and change
     - Level
     - Why no port shows it, or the run that catches it
   * - 1
     - ``tfe_part_sram_port`` line 38, ``bist_local`` stuck at 0
     - Both (an ORD macro, and LVS bank 1 of ``u_part6``)
     - Caught by ``tfe_engine_tb +test=bist_fault``
   * - 2
     - ``tfe_part_tick`` line 50, ``tick_type == TYPE_UPDATE`` stuck at 1
     - Partition
     - The top broadcasts no tick of another type (proved)
   * - 3
     - ``tfe_part_config`` line 83, reset stuck inactive for ``subscribed``
     - Partition
     - The top takes the query result only with the query's completion (proved)
   * - 4
     - ``tfe_part_regfile_port`` line 61, bit 1 of ``~EVEN_BITS`` inverted
     - Engine
     - Caught by ``tfe_engine_tb +test=bist_fault +mask_bridge_source=1 +mask_bridge_column=0``
   * - 5
     - ``tfe_sram_256x64`` line 11, ``we_in`` stuck at 1 (ORD macro 1 of ``u_part2``)
     - Engine
     - Each forced write lands on a word that is never read before it is written again
   * - 6
     - ``tfe_cfg_sequencer`` line 68, ``is_flush`` stuck at 1
     - Engine
     - ``flush_busy_q`` is 0 whenever a request other than a flush waits
   * - 7
     - ``tfe_apb_slave`` line 156, ``apb_rst_n`` stuck at 0 in ``data_load``
     - Engine
     - ``apb_prdata`` differs only outside a read transfer

Macro tests
-----------

Mutant 1 keeps one macro on its functional inputs during BIST. A rising ``bist_enable`` stops every functional
request in the partition, so that macro sees no access at all while the March engine runs, and its comparator never
arms. With fault-free macros the fail bits, the BIST timing and ``STATUS`` read the same as in the correct design,
and the content that BIST leaves behind is never read before it is written again. Only a defective macro shows the
mutant, so the run ``bist_fault`` gives it one.

``bist_fault`` places one stuck cell in an SRAM-port macro of each of partitions 0 to 6 and runs BIST once. The
cells are in the four ORD macros, the SUB macro and LVS banks 1 and 3, stuck at 0 in some and at 1 in others. The
testbench's models of ``fakeram_256x64`` and ``fakeram_256x128`` read the cells from the package ``tfe_fault_pkg``
and write each one back into their array at every falling clock edge, so that every read sees it. The design and
its SRAM wrappers are unchanged. After BIST the run checks over APB that ``STATUS.bist_fail_any`` is 1, that each
``BIST_FAIL_PART[p]`` holds exactly the bit of its faulty macro, and that partition 7 and ``BIST_FAIL_TOP`` read 0.
It also checks that each cell was taken by exactly one model, because a cell that no model holds would leave every
fail bit at 0. The mutant sits in ORD macro 1 at the partition level, where every copy of the partition carries it,
and in LVS bank 1 of ``u_part6`` at the engine level. Both macros hold a stuck cell in this run, and their fail
bits then read 0, so the run fails.

Mutant 4 removes bit 1 from the odd-bit mask of the PEND mask element. The element runs four steps on each word,
which March C- has just left at 0: write 1 under the even-bit mask, read, write 0 under the odd-bit mask, read. The
read in step 1 has checked that bit 1 is 0, and no access reaches the word before step 2, so in a fault-free macro
writing 0 to bit 1 in step 2 stores the value the cell already holds. Outside BIST the mask is not used. The element
exists to find a defect in the mask lines, so the run with ``+mask_bridge_source=1 +mask_bridge_column=0`` gives
every register-file model a short by which a write with mask bit 1 set also writes column 0. March C- writes whole
words and cannot see it. In the mask element the even-bit write sets column 0 and step 2 clears it again only
through the bridged bit 1, so every PEND macro of the correct design reads 0 in step 3 and fails, and the run
expects all four PEND fail bits of every partition. With the mutant, step 2 leaves column 0 at 1 in bank 0 of
``u_part3``, whose fail bit then stays 0 (``BIST_FAIL_PART[3]`` reads 0x11c0 against 0x11e0), and the run fails.
The model takes the defect from plusargs and behaves as before without them, because the own checks' simulations
read it alone.

Mutant 5 turns every read of one ORD macro into a read followed by a write of the last word that the macro's port
wrote, and the read still returns the old word. In service a list reads each ORD word once, as its head comes near,
and the next read of that row follows the next write of it, which comes when the list has gone round its ring of
256 entries or after the lists are cleared. The overwritten content is therefore never read. During BIST a read step
writes the March data of that step, which is the value the comparator expects and, in a fault-free macro, the value
the word already holds.

Masked by the top
-----------------

Mutant 2 lets a partition act on a tick of any type. The interface description (Partition ports) allows it, since a
partition ignores other codes, but the top drops a beat of any other type at edge 3 and broadcasts only 8'h55 and
8'h49. ``scripts/prove_mutant_tick_type.sh`` proves with sby that the pair tap station never offers a tick of
another type, from reset on and for every directory content, with ``scan_en`` at 0. Given that property the
mutant's ``accept`` equals the correct one in every cycle. With ``SCAN_EN=free`` the same proof fails, because an
open clock gate lets the feed register change the type of a beat in flight, which shows that the proof can fail.

Mutant 3 keeps the partition's query-result flop ``subscribed`` at its last value through a reset, instead of 0.
That flop is loaded only in the step that also raises ``done`` for a query, so at every query completion both
designs hold the bit just read from SUB. The top registers ``cfg_subscribed`` and ``cfg_done`` on the same edge and
loads ``SUB_RESULT`` only when a query completes without ``cfg_error``. The partition's port therefore differs only
in cycles without ``cfg_done``, where the interface description (Partition ports) gives the result no meaning, and
``SUB_RESULT`` is the same in every cycle. ``scripts/prove_mutant_query_result.sh`` proves with sby that the
mutant copy of ``tfe_part_config`` gives the design's result at every query completed without error, under any
inputs and resets and with one request outstanding as the top keeps it. With ``MUTANT=inverted`` the same proof
fails.

Mutant 6 lets a subscribe, unsubscribe or query complete at the top while ``flush_busy_q`` is 1. ``flush_busy_q``
copies the ``cfg_flush_busy`` of the request's partition one edge late. A request leaves HOLD only when its
partition has nothing outstanding, and a flush stays outstanding until its ``cfg_done``. The partition drops
``cfg_flush_busy`` at the edge that raises ``cfg_done``, so ``flush_busy_q`` falls at the edge that registers the
done, two edges before the next request to that partition can enter WAIT. That request is not a flush, so the
partition does not raise ``cfg_flush_busy`` again while it is served. For a request to another partition
``flush_busy_q`` samples that partition, which has nothing outstanding and so is not flushing. HOLD lasts at least
one cycle, so the copy that WAIT sees was taken with the new partition selected. The term is 0 in every case in
which the mutant would use it.

APB read data
-------------

Mutant 7 opens the clock gate of ``apb_prdata`` in every cycle. At the edge that raises ``apb_pready`` both designs
load the completing data, and during an APB reset both load 0. In the other cycles the mutant loads 0 where the
correct design holds the last data. APB3 defines PRDATA only in the access phase of a read with PREADY high, and the
interface description says nothing more, so the bench's master samples ``apb_prdata`` only there. If the interface
description is to promise that ``apb_prdata`` holds the last read data between transfers, one check in the master
catches the mutant.
