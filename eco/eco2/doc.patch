--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -857,10 +857,10 @@
   pending fill confirm the matched part and keep the rest pending in the same
   entry. It is decided at JM inside ``sbr_journal_match``, whose registers are
   named, and the ORET decision is that of the base.
-- ECO 2 adds a sticky journal-overflow flag, set when a fill finds its set
-  full, and read and cleared by configuration. The base already computes the
-  set-full condition (the fill applies with status ``UNJOURNALED``), and bit 0
-  of ``STATUS`` is reserved for the flag and reads 0.
+- ECO 2 adds a sticky journal-overflow flag at bit 0 of ``STATUS``, set when a
+  fill finds its set full and cleared by a configuration write (see Journal
+  overflow flag). The base already computes the set-full condition (the fill
+  applies with status ``UNJOURNALED``).
 
 Partial confirmation (ECO 1)
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~
@@ -917,6 +917,19 @@
 specification's 250 instances. Synthesis of whole modules is no guide at this
 size, because the speed mapping rebuilds the logic around the change.
 
+Journal overflow flag (ECO 2)
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The flag is one flop in the configuration block. It is set from the count of
+unjournaled fills that the block registers one cycle after LCHK for
+``COUNT_UNJOURNALED``, and cleared by an applied write to ``STATUS``, which
+takes effect at the end of LCHK. A set and a clear in the same cycle leave the
+flag set, so that no overflow is lost. They do not meet through the pipeline,
+because a configuration beat reaches LCHK at least three cycles after the
+event ahead of it and at least three cycles before the event behind it, but
+the RTL gives the set priority all the same. The read mux takes the flag at
+bit 0 of ``STATUS``, which now accepts writes, and the reset clears it.
+
 Estimates
 ---------
 
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -319,7 +319,7 @@
 =========== ================= ===== ================= =============================================
 0x00        VERSION           RO    0x5342_0001       block version
 0x01        TIMEOUT           RW    16                ``[8:0]`` timeout in units of 64 cycles; a write whose 32-bit data is above 254 is rejected
-0x02        STATUS            RO    0                 ``[0]`` reserved (journal overflow), reads 0
+0x02        STATUS            RC    0                 ``[0]`` journal overflow, sticky (below)
 0x03        COUNT_REJECT      RC    0                 ``[15:0]`` update beats with a ``REJ_*`` status
 0x04        COUNT_ROLLBACK    RC    0                 ``[15:0]`` update beats with status ``ROLLED_BACK``
 0x05        COUNT_TIMEOUT     RC    0                 ``[15:0]`` update beats with status ``TIMEOUT``
@@ -335,6 +335,22 @@
 tick. Bits of the write data above a register's fields are ignored and read
 as 0. Writes to RO registers and any access to another address are rejected.
 
+``STATUS`` holds sticky flags, which are 0 after reset.
+
+====== ================= ==================================================================
+Bit    Name              Set by
+====== ================= ==================================================================
+0      JOURNAL_OVERFLOW  a fill applied without a journal entry (status ``UNJOURNALED`` or ``fill2`` 2)
+31:1   (reserved)        never set, reads 0
+====== ================= ==================================================================
+
+A flag stays set until a write to ``STATUS`` clears it. A read returns the
+flags and leaves them set, so reading and clearing take two beats. Events and
+configuration beats are applied in the order taken, so the write clears the
+overflows of fills taken before it, and the overflow of a fill taken after it
+sets the flag again. A read followed directly by the write, with no event
+taken between them, therefore loses no overflow.
+
 
 
 Throughput, contention and latency
