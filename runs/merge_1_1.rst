Release 1.1 merged into the RTL and testbench
=============================================

Release 2.0 starts from release 1.1's function, so the two patches of the
1.1 ECO (``eco/seq_only_rtl.patch`` and ``eco/seq_only_tb.patch`` at commit
2819ccf) were applied to ``rtl/`` and ``tb/`` in one commit of their own,
before any other change. The patched copy that 2819ccf builds was made in a
work tree of that commit:

.. code-block:: text

   git worktree add /tmp/wt2819 2819ccf
   cd /tmp/wt2819 && make eco-sources      # writes build/eco/src/rtl and tb
   cd -
   patch -p1 < eco/seq_only_rtl.patch
   patch -p1 < eco/seq_only_tb.patch
   diff -r rtl /tmp/wt2819/build/eco/src/rtl     # no output
   diff -r tb /tmp/wt2819/build/eco/src/tb       # no output

Both ``diff -r`` runs printed nothing, and the SHA-256 of every file of the
two trees agree (31 files, listed by ``sha256sum`` in both trees and compared
with ``cmp``). The first lines:

.. code-block:: text

   d2006c340627ad62344ca707ee0b11b0a392fdf91d263e0e5047ba7dae2d234d  rtl/macros/fakeregfile_128x64.sv
   46dbec97436dccef8daf2b8b2f289dcb765b711e9008203e2d48b3b5f0b94c9b  rtl/macros/fakeregfile_64x64.sv
   a7ad3259ff45e419a1ef2ad568f5079ed308152289a4cf2c9ba615817fd711fe  rtl/spf.sv
   2431bca652884c6ddfa6f9810805c9499e8fdd66cf6f9d6a0f8b69936a8080bc  rtl/spf_apb.sv
   0d768ef56480ceb9665d835222f1484676a343eccf947c04d8d722977e290d63  rtl/spf_candidate_queue.sv
   c15b6192156ebead186bb71851a852a5d30237dc56254f0c5c9973cb669d25b9  rtl/spf_clock_gate.sv

``design.json`` took the ECO's own design file with its paths pointed back at
``rtl/`` and ``tb/``, so the configuration run is ``+test=config,seq_only``
as in 1.1.
