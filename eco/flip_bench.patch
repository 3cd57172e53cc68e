--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -14,6 +14,7 @@
 NOMINAL_NCO = 0x3FF00000
 LIST_LENGTH = 8
 SIGNATURE_POLYNOMIAL = 0x04C11DB7
+FLIP_POINT = 64                 # SEARCH_FLIP after reset, release 2.1's fixed split
 
 # G2 phase selector taps and first ten chips (octal) per PRN, typed from IS-GPS-200, Navstar GPS Space
 # Segment/Navigation User Segment Interfaces, section 3.3.2.3 (C/A-code generation), table 3-Ia (code
@@ -162,14 +163,26 @@
 
 # DOPPLER TRANSFORM AND PEAK LIST
 
-def pass_candidates(sum_i, sum_q, offsets):
+def check_flip_point(flip_point):
+    if not 1 <= flip_point < SUB_BLOCKS:
+        raise ValueError(f"flip point {flip_point} is outside 1 to {SUB_BLOCKS - 1}")
+
+
+def flipped(values, flip_point):
+    """The sums of one lane with sub-blocks from the flip point on negated."""
+    return [-value if sub_block >= flip_point else value for sub_block, value in enumerate(values)]
+
+
+def pass_candidates(sum_i, sum_q, offsets, flip_point=FLIP_POINT):
     """Candidates of one pass in arrival order."""
+    check_flip_point(flip_point)
     candidates = []
     for lane, offset in enumerate(offsets):
         re = [int(value) for value in sum_i[lane]]
         im = [int(value) for value in sum_q[lane]]
-        for flip in (0, 1):
-            for doppler_bin, out_re, out_im in fft128(re, im, flip == 1):
+        frames = ((re, im), (flipped(re, flip_point), flipped(im, flip_point)))
+        for flip, (frame_re, frame_im) in enumerate(frames):
+            for doppler_bin, out_re, out_im in fft128(frame_re, frame_im):
                 candidates.append(Candidate(magnitude(out_re, out_im), offset % OFFSETS, doppler_bin, flip))
     return candidates
 
@@ -194,7 +207,8 @@
 
 # SEARCH
 
-def search(i_values, q_values, prn, first_offset, passes, nco_word=NOMINAL_NCO, lanes=LANES):
+def search(i_values, q_values, prn, first_offset, passes, nco_word=NOMINAL_NCO, lanes=LANES,
+           flip_point=FLIP_POINT):
     """Pass signatures and the result list of one search."""
     signatures = []
     peaks = []
@@ -202,7 +216,7 @@
         offsets = lane_offsets(first_offset, pass_index, lanes)
         sum_i, sum_q = partial_sums(i_values, q_values, prn, offsets, nco_word)
         signatures.append(pass_signature(sum_i, sum_q))
-        for candidate in pass_candidates(sum_i, sum_q, offsets):
+        for candidate in pass_candidates(sum_i, sum_q, offsets, flip_point):
             insert_candidate(peaks, candidate)
     return SearchResult(signatures, peaks)
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -57,26 +57,36 @@
 
 
 def write_case(cases, name, i_values, q_values, searches, lanes):
-    """searches: list of (prn, first_offset, passes, nco_word)."""
+    """searches: list of (prn, first_offset, passes, nco_word), each with a flip point after it where
+    the case sets SEARCH_FLIP."""
     folder = cases / name
     folder.mkdir(parents=True, exist_ok=True)
 
     summaries = []
     search_words = []
+    flip_words = []
     result_words = []
     signatures = []
-    for prn, first_offset, passes, nco in searches:
-        result = model.search(i_values, q_values, prn, first_offset, passes, nco, lanes)
+    for prn, first_offset, passes, nco, *flip in searches:
+        flip_point = flip[0] if flip else model.FLIP_POINT
+        result = model.search(i_values, q_values, prn, first_offset, passes, nco, lanes, flip_point)
         search_words += [prn, first_offset, passes, nco]
+        flip_words += flip
         result_words += model.result_words(result.peaks)
         signatures += result.signatures
         summary = f"{name}, {lanes} lanes: PRN {prn} from offset {first_offset}, {passes} passes, NCO {nco:08X}"
+        if flip:
+            summary += f", flip point {flip_point}"
         for entry in result.peaks:
             summary += f"\n    M {entry.magnitude:6d}  offset {entry.offset:4d}  bin {entry.bin:3d}  flip {entry.flip}"
         summaries.append(summary)
 
+    if flip_words and len(flip_words) != len(searches):
+        raise ValueError(f"case {name} gives a flip point for some searches only")
     write_hex(folder / "samples.hex", model.encode_samples(i_values, q_values), 1, name)
     write_hex(folder / "searches.hex", search_words, 8, name)
+    if flip_words:
+        write_hex(folder / "flips.hex", flip_words, 8, name)
     write_hex(folder / "results.hex", result_words, 8, name)
     write_hex(folder / "signatures.hex", signatures, 8, name)
     return summaries
@@ -215,18 +225,58 @@
     return write_case(cases, "limits", i_values, q_values, searches, lanes)
 
 
+def flip_points(cases, lanes):
+    # Four satellites, each with a data-bit change at its own sub-block, are searched one at a time with
+    # the flip point at that sub-block, so that the flip 1 cell of each is the strongest. The last two
+    # searches are queued back to back. The first has its satellite in its last pass, whose read-out
+    # runs while the second search writes its first pass.
+    satellites = [
+        # PRN, offset, Doppler (Hz), sub-block of the data-bit change, lanes before it in its search
+        (3, 150, 1000.0, 1, 5),
+        (14, 700, -2250.0, 32, 6),
+        (22, 1300, 3000.0, 64, 2),
+        (31, 1900, -500.0, 127, 7),
+    ]
+    i_values, q_values = noisy_snapshot(9, [
+        dict(prn=prn, offset=offset, doppler=doppler, amplitude=0.25, flip_at=edge * model.SUB_BLOCK_SAMPLES)
+        for prn, offset, doppler, edge, _ in satellites])
+    searches = [(prn, offset - lane, 1, model.NOMINAL_NCO, edge) for prn, offset, _, edge, lane in satellites]
+    searches += [
+        (14, 700 - lanes - 3, 2, model.NOMINAL_NCO, 32),
+        (31, 1900 - 4, 4, model.NOMINAL_NCO, 127),
+    ]
+    return write_case(cases, "flip_points", i_values, q_values, searches, lanes)
+
+
+CASE_WRITERS = {
+    "workload": workload,
+    "ties": ties,
+    "flip": flip,
+    "seek": seek,
+    "limits": limits,
+    "flip_points": flip_points,
+}
+
+
 def case_folder(lanes, cases=CASES):
     """The 8-lane cases lie in the folder itself and those of another lane count in lanesN."""
     return cases if lanes == 8 else cases / f"lanes{lanes}"
 
 
-def write_cases(cases=CASES, lanes=8):
+def write_cases(cases=CASES, lanes=8, names=None):
     folder = case_folder(lanes, cases)
-    return (workload(folder, lanes) + ties(folder, lanes) + flip(folder, lanes) + seek(folder, lanes)
-            + limits(folder, lanes))
+    summaries = []
+    for name in names or CASE_WRITERS:
+        summaries += CASE_WRITERS[name](folder, lanes)
+    return summaries
 
 
 if __name__ == "__main__":
+    # make_cases.py [FOLDER [CASE ...]]
     folder = Path(sys.argv[1]) if len(sys.argv) > 1 else CASES
+    names = sys.argv[2:] or None
+    unknown = [name for name in names or [] if name not in CASE_WRITERS]
+    if unknown:
+        sys.exit(f"no case is named {', '.join(unknown)}")
     for lanes in LANE_COUNTS:
-        print("\n".join(write_cases(folder, lanes)))
+        print("\n".join(write_cases(folder, lanes, names)))
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -125,6 +125,31 @@
     assert model.result_words([entry])[:2] == [0x80003A81, 0x000A015B]
 
 
+# FLIP POINT
+
+def test_flip_point():
+    rng = np.random.default_rng(13)
+    sum_i = rng.integers(-768, 769, (1, model.SUB_BLOCKS))
+    sum_q = rng.integers(-768, 769, (1, model.SUB_BLOCKS))
+    re = [int(value) for value in sum_i[0]]
+    im = [int(value) for value in sum_q[0]]
+
+    # the reset value gives release 2.1's split at the midpoint
+    expected = [model.magnitude(r, i) for _, r, i in model.fft128(re, im, True)]
+    flipped = [entry.magnitude for entry in model.pass_candidates(sum_i, sum_q, [0])[model.SUB_BLOCKS:]]
+    assert flipped == expected, "flip point 64 differs from the midpoint split"
+
+    # flip point 1 keeps sub-block 0 alone, and flip point 127 negates sub-block 127 alone
+    assert model.flipped([5, 6, 7], 1) == [5, -6, -7]
+    assert model.flipped(list(range(128)), 127)[126:] == [126, -127]
+    for flip_point in (0, 128):
+        try:
+            model.pass_candidates(sum_i, sum_q, [0], flip_point)
+        except ValueError:
+            continue
+        raise AssertionError(f"flip point {flip_point} was taken")
+
+
 # TEST CASES
 
 def test_cases_current():
--- a/tb/badalona_acq_tb.sv
+++ b/tb/badalona_acq_tb.sv
@@ -12,6 +12,7 @@
   localparam logic [6:0] REG_SEARCH_PASSES = 7'h04;
   localparam logic [6:0] REG_CODE_NCO      = 7'h05;
   localparam logic [6:0] REG_COMMAND       = 7'h06;
+  localparam logic [6:0] REG_SEARCH_FLIP   = 7'h07;
   localparam logic [6:0] REG_STATUS        = 7'h08;
   localparam logic [6:0] REG_BIST          = 7'h09;
   localparam logic [6:0] REG_SIGNATURE     = 7'h0A;
@@ -47,7 +48,8 @@
   localparam logic [31:0] S_FLAGS        = 32'h0000_07FF;
 
   localparam int          LANES          = `ACQ_LANES;
-  localparam logic [31:0] ID_VALUE       = {16'hBA0C, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE       = {16'hBA0C, 8'h02, 8'(LANES)};
+  localparam logic [31:0] FLIP_RESET     = 32'd64;         // SEARCH_FLIP after rst_n
   localparam int          MAX_PASSES     = 2048 / LANES;
   localparam int          PASS           = 4096;           // core cycles of a matched-filter pass
   localparam int          COPY_LATENCY   = 80;             // core cycles for the ring to follow the core
@@ -56,7 +58,9 @@
   localparam int          COMMAND_DELAY  = 4;              // core cycles from a latch edge to the core
   localparam int          QUEUE_DEADLINE = 3939;           // last pass cycle that queues without a lead-in
   localparam int          SNAPSHOT       = 32768;
-  localparam string       CASES          = LANES == 8 ? "tests/cases/" : "tests/cases/lanes16/";
+  // The cases are read from the release 2.2 copy that make flip-src builds, which alone holds the new one.
+  localparam string       CASES          = LANES == 8 ? "build/flip_src/tests/cases/"
+                                                      : "build/flip_src/tests/cases/lanes16/";
 
   localparam realtime     REAL_SAMPLE_PERIOD = 244.140625;
   // Simulation-time shortcut: the capture works with any sample clock up to a quarter of the core
@@ -151,6 +155,8 @@
   logic [32:0] case_searches [64];
   logic [32:0] case_results [128];
   logic [32:0] case_signatures [512];
+  logic [32:0] case_flips [16];
+  bit          case_flips_given;
   int          case_search_count;
   int          case_signature_count;
   string       case_name;
@@ -478,6 +484,20 @@
         || case_signature_count < total_passes(case_search_count))
       fail($sformatf("case %s has %0d searches, %0d result words and %0d signatures", name, case_search_count,
                      results, case_signature_count));
+
+    // flip points, in cases that set SEARCH_FLIP
+    foreach (case_flips[n])
+      case_flips[n] = {1'b1, 32'h0};
+    path = {CASES, name, "/flips.hex"};
+    file = $fopen(path, "r");
+    case_flips_given = file != 0;
+    if (case_flips_given) begin
+      $fclose(file);
+      $readmemh(path, case_flips);
+      for (int n = 0; n < 16; n++)
+        if (case_flips[n][32] != (n >= case_search_count))
+          fail($sformatf("case %s has no flip point for each of its %0d searches", name, case_search_count));
+    end
   endtask
 
   function automatic int case_passes(input int search);
@@ -504,6 +524,8 @@
   task automatic program_case_search(input int search);
     program_search(case_searches[4 * search][31:0], case_searches[4 * search + 1][31:0],
                    case_searches[4 * search + 2][31:0], case_searches[4 * search + 3][31:0]);
+    if (case_flips_given)
+      write(REG_SEARCH_FLIP, case_flips[search][31:0]);
   endtask
 
   // CAPTURE
@@ -589,6 +611,7 @@
   realtime     search_queue_delay;
   int          search_queue_cycle;
   bit          search_request;
+  int          search_flip_write = -1;   // written to SEARCH_FLIP once the SEARCH commands are sent
 
   always begin
     wait (search_request);
@@ -707,6 +730,8 @@
     end
     refusal_checked = refused_code == 0;
     refusal_time = 1.0e12;
+    if (search_flip_write >= 0)
+      write(REG_SEARCH_FLIP, 32'(search_flip_write));
     if (refused_code != 0)
       command(refused_code, refusal_time);
 
@@ -1359,6 +1384,10 @@
 
   // PEAK ORDER AND TIES
   task automatic test_peaks();
+    logic [31:0] value;
+    int          order [4] = '{1, 2, 3, 0};
+    int          written [4] = '{96, 17, 5, 0};
+
     power_up(FAST_SAMPLE_PERIOD);
     load_case("ties");
     capture_case("ties capture");
@@ -1366,6 +1395,33 @@
     load_case("flip");
     capture_case("flip capture");
     run_searches(0, 1, 0);
+
+    // Flip points 32, 64, 127 and 1, each at its satellite's data-bit change, with SEARCH_FLIP written
+    // while each search runs. The search at flip point 1 has 0 written and a SEARCH refused for it.
+    load_case("flip_points");
+    capture_case("flip points capture");
+    foreach (order[k]) begin
+      search_flip_write = written[k];
+      run_searches(order[k], 1, written[k] == 0 ? CMD_SEARCH : 0);
+      search_flip_write = -1;
+      read(REG_SEARCH_FLIP, value);
+      check($sformatf("SEARCH_FLIP written during search %0d", order[k]), value, 32'(written[k]));
+    end
+
+    // a flip point of 0 from idle starts nothing, so the next search keeps its search number
+    send(CMD_SEARCH);
+    expect_status("SEARCH with flip point 0", S_FLAGS | S_SEQ | S_PASSES,
+                  state_word(STATE_IDLE) | S_SNAPSHOT | S_CMD_REFUSED | seq_word(results_received) | (32'd1 << 16));
+    send(CMD_CLEAR_FLAGS);
+
+    // A search whose last pass holds its satellite, with another flip point queued behind it. That pass
+    // is read out while the queued search runs its first pass. SEARCH_FLIP is written again once both
+    // are taken, which changes neither.
+    search_flip_write = 100;
+    run_searches(4, 2, 0);
+    search_flip_write = -1;
+    read(REG_SEARCH_FLIP, value);
+    check("SEARCH_FLIP written behind two searches", value, 32'd100);
   endtask
 
   // RING AND REGISTERS
@@ -1373,6 +1429,7 @@
     logic [31:0] s;
     logic [31:0] previous_prn;
     logic [31:0] value;
+    logic [31:0] flip;
     logic [31:0] mask;
     logic [31:0] data;
     logic [6:0]  addresses [];
@@ -1385,9 +1442,10 @@
 
     // reset values
     addresses = '{REG_ID, REG_CONTROL, REG_SEARCH_PRN, REG_SEARCH_OFFSET, REG_SEARCH_PASSES, REG_CODE_NCO,
-                  REG_COMMAND, REG_STATUS, REG_BIST, REG_SIGNATURE, REG_SIGNATURE_TAG, REG_PASS_CYCLES};
-    expected = '{ID_VALUE, 32'h0, 32'h1, 32'h0, 32'(MAX_PASSES), 32'h3FF0_0000, 32'h0, 32'h0, 32'h0, 32'h0,
-                 32'h0, 32'h0};
+                  REG_COMMAND, REG_SEARCH_FLIP, REG_STATUS, REG_BIST, REG_SIGNATURE, REG_SIGNATURE_TAG,
+                  REG_PASS_CYCLES};
+    expected = '{ID_VALUE, 32'h0, 32'h1, 32'h0, 32'(MAX_PASSES), 32'h3FF0_0000, 32'h0, FLIP_RESET, 32'h0, 32'h0,
+                 32'h0, 32'h0, 32'h0};
     read_list(addresses, values);
     foreach (addresses[n])
       check($sformatf("register %02h after reset", addresses[n]), values[n], expected[n]);
@@ -1426,6 +1484,20 @@
       end
     end
 
+    // SEARCH_FLIP likewise, at 7 bits
+    flip = FLIP_RESET;
+    for (int k = 0; k < 3; k++) begin
+      data = $urandom;
+      write(REG_SEARCH_FLIP, data);
+      write(REG_SEARCH_FLIP, data ^ 32'h5A5A_A5A5);
+      check("response to the first write of SEARCH_FLIP", response[31:0], flip);
+      access(1'b0, REG_SEARCH_FLIP, 32'h0);
+      check("response to the second write of SEARCH_FLIP", response[31:0], data & 32'h7F);
+      access(1'b0, REG_ID, 32'h0);
+      flip = response[31:0];
+      check("SEARCH_FLIP read back", flip, (data ^ 32'h5A5A_A5A5) & 32'h7F);
+    end
+
     write(REG_CONTROL, 32'h4);
     host.wait_latch();
     #(1.0);
@@ -1460,7 +1532,8 @@
     check("CONTROL after writes elsewhere", values[1], 32'h0);
     check_status("after writes to read-only addresses", values[2], S_FLAGS | S_SEQ | S_PASSES, state_word(STATE_IDLE));
     for (int n = 3; n < addresses.size(); n++)
-      check($sformatf("register %02h after a write", addresses[n]), values[n], 32'h0);
+      check($sformatf("register %02h after a write", addresses[n]), values[n],
+            addresses[n] == REG_SEARCH_FLIP ? flip : 32'h0);
 
     // command codes that are not commands
     for (int code = 0; code < 16; code++)
@@ -1539,7 +1612,8 @@
     expect_status("ABORT of BIST", S_FLAGS, state_word(STATE_IDLE) | S_CMD_REFUSED);
     send(CMD_CLEAR_FLAGS);
 
-    // the ring refuses commands in a core reset and ARM in a sample reset
+    // the ring refuses commands in a core reset and ARM in a sample reset, and keeps SEARCH_FLIP
+    write(REG_SEARCH_FLIP, 32'd23);
     write(REG_CONTROL, 32'h1);
     send(CMD_ARM);
     write(REG_SEARCH_PRN, 32'd7);
@@ -1549,6 +1623,8 @@
                   S_RING_REFUSED | S_CORE_RESET);
     write(REG_CONTROL, 32'h0);
     expect_status("after the core reset", S_FLAGS, state_word(STATE_IDLE) | S_RING_REFUSED);
+    read(REG_SEARCH_FLIP, value);
+    check("SEARCH_FLIP after a core reset", value, 32'd23);
     send(CMD_CLEAR_FLAGS);
     write(REG_CONTROL, 32'h2);
     send(CMD_ARM);
@@ -1595,10 +1671,32 @@
     send(CMD_ABORT);
     send(CMD_CLEAR_FLAGS);
     expect_status("end of the ring run", S_FLAGS, state_word(STATE_IDLE));
+
+    // a SEARCH_FLIP write alone behind a command on its way is refused
+    stop_core_clock();
+    send(CMD_ARM);
+    write(REG_SEARCH_FLIP, 32'd90);
+    read_status(s);
+    check_status("SEARCH_FLIP write behind a command on its way", s, S_RING_REFUSED, S_RING_REFUSED);
+    start_core_clock();
+    expect_status("after the core clock runs again", S_FLAGS, state_word(STATE_ARMED) | S_RING_REFUSED);
+    read(REG_SEARCH_FLIP, value);
+    check("SEARCH_FLIP written behind a command on its way", value, 32'd23);
+    send(CMD_ABORT);
+    send(CMD_CLEAR_FLAGS);
+
+    // rst_n returns SEARCH_FLIP to its reset value
+    write(REG_SEARCH_FLIP, 32'd45);
+    read(REG_SEARCH_FLIP, value);
+    check("SEARCH_FLIP before rst_n", value, 32'd45);
+    pulse_reset(1'b1);
+    read(REG_SEARCH_FLIP, value);
+    check("SEARCH_FLIP after rst_n", value, FLIP_RESET);
+    expect_status("after rst_n at the end of the ring run", 32'hFFFF_FFFF, 32'h0);
   endtask
 
   function automatic bit is_mapped(input logic [6:0] address);
-    return address <= REG_COMMAND || (address >= REG_STATUS && address <= REG_PASS_CYCLES)
+    return address <= REG_SEARCH_FLIP || (address >= REG_STATUS && address <= REG_PASS_CYCLES)
            || (address >= REG_RESULT && address < REG_RESULT + 7'd16);
   endfunction
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -1,7 +1,7 @@
 Test cases
 ==========
 
-The folders ``workload``, ``ties``, ``flip``, ``seek`` and ``limits`` are written by ``model/make_cases.py`` from the
+The folders ``workload``, ``ties``, ``flip``, ``seek``, ``limits`` and ``flip_points`` are written by ``model/make_cases.py`` from the
 reference model for the 8-lane grade, and the same folders under ``lanes16`` for the 16-lane grade, whose
 searches cover 16 offsets a pass. ``model/test_model.py`` fails when any of them differs from what the model
 writes. The testbench reads the folder of the lane count that ``ACQ_LANES`` gives it. Every file is read with
@@ -10,7 +10,8 @@
 ``searches.hex`` holds four 32-bit words per search, in the order the searches are issued (PRN, first
 offset, passes, ``CODE_NCO``). ``results.hex`` holds 16 words per search, ``RESULT_MAG`` 0, ``RESULT_CELL``
 0 and so on to ``RESULT_CELL`` 7. ``signatures.hex`` holds the ``SIGNATURE`` of every pass, searches in
-order and passes in order within each.
+order and passes in order within each. A case that sets ``SEARCH_FLIP`` also has ``flips.hex``, with one flip
+point per search, and the others leave it at its reset value of 64.
 
 .. list-table::
    :header-rows: 1
@@ -41,10 +42,19 @@
      - The first offsets of B and C make the code seek step to start chip 1,022 (2041 and 2040 at 8 lanes,
        2029 and 2028 at 16). The bench queues B one cycle after the deadline behind C, and at the deadline
        behind A, which reaches the largest pass count and code delay.
+   * - ``flip_points``
+     - PRN 3, 14, 22 and 31, one pass each at flip points 1, 32, 64 and 127, then PRN 14 from offset 689 at
+       flip point 32, two passes, with PRN 31 from offset 1896 at flip point 127, four passes, queued behind it
+     - PRN 3 at offset 150, PRN 14 at 700, PRN 22 at 1300 and PRN 31 at 1900, each with a data-bit change at
+       the sub-block of its search's flip point (samples 256, 8,192, 16,384 and 32,512), so a flip 1 cell is
+       first in every search. The queued pair has PRN 14 in the last pass of its first search.
 
 The first offsets in the table are those of the 8-lane cases. At 16 lanes the workload searches start at
-offsets 300 and 2020 and the flip search at 992, so that each planted satellite falls in the same pass, PRN 5
-in lane 15 and PRN 17 in lane 0.
+offsets 300 and 2020, the flip search at 992 and the first search of the queued pair at 681, so that each
+planted satellite falls in the same pass, PRN 5 in lane 15 and PRN 17 in lane 0.
+
+Only the copy of this folder that ``make flip-src`` builds for release 2.2 holds ``flip_points``, written there
+by the patched generator.
 
 ``macro_in_halo.def`` is a placed design with one macro moved into another's halo, which the floorplan check
 must refuse. ``fft/`` holds the vectors of the FFT unit test, written by ``tests/unit/fft/make_vectors.py``.
