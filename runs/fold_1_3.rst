Fold of release 1.2's ECO
=========================

Release 1.3 starts from release 1.2's function. The five ECO patches (eco/01 to 05 at commit 0d623c7) were applied to
``rtl/`` and ``tb/plover_cases_tb.sv`` in one commit (9ff4461), and the folded tree is byte for byte the copy that
release 1.2's make built from them (``make eco2-sources`` on 722b170, compared with ``diff -r``).

The equivalence check then proved the folded RTL of ``plover_top`` equal to the netlist that official run 17
synthesized from that copy (``build/plover_top_eco2/synth.v``), with the partition as a black box through its view at
SS, the same script and settings as every proof of the top (``tools/equivalence.sh``), ``scan_en`` held at 0. The
verdict was EQUIVALENT. Release 1.2's own proof had already shown that netlist equal to the copy, and the partition's
RTL did not change.

What was not run: a proof of the folded RTL against the copy's RTL directly, since the check takes a netlist as its
second design. The next synthesis of the top is proven against the folded RTL by ``make equiv-top``, as in CI.
