# ============================================================================
# test_rxu_model.py
# Self-test of the reference model
# ============================================================================

import pathlib
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import cases
import rxu_model as model


class HandWorkedBlocks(unittest.TestCase):

    def test_single_edge(self):
        block = model.Block([(5, 3)], 8)
        self.assertEqual(block.idmap, [3, 5])
        self.assertEqual(block.rowptr, [0, 1, 1])
        self.assertEqual(block.columns, [1])
        self.assertEqual((block.merges_id, block.merges_csr), (1, 1))

    def test_duplicates_and_reverse_edge(self):
        block = model.Block([(10, 20), (20, 10), (10, 20)], 8)
        self.assertEqual(block.idmap, [10, 20])
        self.assertEqual(block.rowptr, [0, 1, 3])
        self.assertEqual(block.columns, [1, 0, 0])

    def test_range_ends_and_self_loop(self):
        block = model.Block([(0xFFFFFFFF, 0xFFFFFFFF), (0, 0xFFFFFFFF)], 4)
        self.assertEqual(block.idmap, [0, 0xFFFFFFFF])
        self.assertEqual(block.rowptr, [0, 0, 2])
        self.assertEqual(block.columns, [0, 1])

    def test_columns_ascend_within_row(self):
        block = model.Block([(30, 1), (10, 1), (20, 1), (10, 2)], 8)
        self.assertEqual(block.idmap, [1, 2, 10, 20, 30])
        self.assertEqual(block.rowptr, [0, 3, 4, 4, 4, 4])
        self.assertEqual(block.columns, [2, 3, 4, 2])

    def test_local_ids_by_slot(self):
        block = model.Block([(7, 9), (9, 8)], 8)
        self.assertEqual(block.local_by_slot, [0, 2, 2, 1])


class PassSchedule(unittest.TestCase):

    def test_full_block_totals(self):
        for presort_run, total, passes in ((8, 3301, 16), (4, 3705, 18)):
            rows = model.pass_table(512, presort_run)
            self.assertEqual(sum(row["schedule"] for row in rows), total)
            self.assertEqual(len(rows) - 1, passes)

    def test_merge_counts(self):
        expected = {1: (1, 1), 4: (1, 1), 5: (1, 1), 8: (1, 1), 9: (2, 1),
                    16: (2, 1), 17: (3, 2), 512: (7, 6)}
        for edges, counts in expected.items():
            block = model.Block([(index, index + 1) for index in range(edges)], 8)
            self.assertEqual((block.merges_id, block.merges_csr), counts, edges)

    def test_single_edge_schedule(self):
        rows = model.pass_table(1, 8)
        self.assertEqual([row["schedule"] for row in rows], [2, 2, 2, 6, 1, 50])

    def test_package_value(self):
        with tempfile.TemporaryDirectory() as folder:
            path = pathlib.Path(folder) / "rxu_pkg.sv"
            path.write_text("  localparam int PRESORT_RUN    = 4;\n")
            self.assertEqual(model.read_presort_run(path), 4)
            path.write_text("  localparam int PRESORT_RUN    = 6;\n")
            self.assertRaises(ValueError, model.read_presort_run, path)
            path.write_text("  localparam int OTHER = 8;\n")
            self.assertRaises(ValueError, model.read_presort_run, path)


class StallModels(unittest.TestCase):

    def test_swizzle_spreads_slots(self):
        for base in range(0, 1024, 4):
            self.assertEqual(sorted(model.c_bank(slot) for slot in range(base, base + 4)), [0, 1, 2, 3])
        even = [model.c_bank(slot) for slot in range(0, 16, 2)]
        self.assertEqual(sorted(set(even)), [0, 1, 2, 3])

    def test_scatter_one_bank(self):
        stream = [model.make_record(key, 16 * key) for key in range(64)]
        result = model.scatter_model(stream)
        self.assertGreater(result["stalls"], 0)
        self.assertEqual(result["peak"], model.WRITE_QUEUE_DEPTH)

    def test_scatter_balanced(self):
        stream = [model.make_record(slot, slot) for slot in range(64)]
        result = model.scatter_model(stream)
        self.assertEqual((result["stalls"], result["cycles"]), (0, 16))

    def test_emitter_trailing_pointers(self):
        edges = [(1000 + index, index) for index in range(64)]
        block = model.Block(edges, 8)
        self.assertEqual(block.node_count, 128)
        self.assertEqual(block.emitter["pointer_beats"], 17)
        self.assertEqual(block.emitter["cycles"], 16 + 3 + 8)

    def test_emitter_gap_stalls_merge(self):
        edges = [(1000 + index, 0 if index < 32 else 2000) for index in range(64)]
        block = model.Block(edges, 8)
        self.assertGreater(block.emitter["stalls"], 0)

    def test_emitter_without_queue_is_caught(self):
        block = model.Block([(1, 2)], 8)
        self.assertRaises(RuntimeError, model.emitter_model, block.csr_stream, block.node_count, 0)


class CaseFiles(unittest.TestCase):

    def setUp(self):
        name, how, edges = next(cases.generate())
        self.block = model.Block(edges, 8)
        self.words = model.case_words(self.block)

    def test_passes_match_plain_sort(self):
        for name, how, edges in cases.generate():
            block = model.Block(edges, 8)
            ids, rowptr, columns = model.direct_reindex(block.edges)
            self.assertEqual((block.idmap, block.rowptr, block.columns), (ids, rowptr, columns), name)

    def test_clean_case_passes(self):
        self.assertEqual(model.compare_case(self.words, 8), [])

    def test_corrupt_column_detected(self):
        words = list(self.words)
        words[-4] ^= 1
        self.assertTrue(model.compare_case(words, 8))

    def test_corrupt_cycles_detected(self):
        words = list(self.words)
        words[-3] += 1
        self.assertTrue(model.compare_case(words, 8))

    def test_short_file_detected(self):
        self.assertTrue(model.compare_case(self.words[:-1], 8))

    def test_round_trip(self):
        with tempfile.TemporaryDirectory() as folder:
            path = pathlib.Path(folder) / "case.hex"
            model.write_case(path, self.block, "test")
            self.assertTrue(path.read_text().startswith("// generated by model/rxu_model.py"))
            self.assertEqual(model.read_case(path), self.words)
            path.write_text(path.read_text() + "zz\n")
            self.assertRaises(ValueError, model.read_case, path)

    def test_committed_cases_are_current(self):
        committed = model.REPO / "tests" / "cases"
        with tempfile.TemporaryDirectory() as folder:
            self.assertEqual(model.main(["cases", "--out", folder]), 0)
            written = sorted(path.name for path in pathlib.Path(folder).iterdir())
            self.assertEqual(written, sorted(path.name for path in committed.iterdir()))
            for name in written:
                self.assertEqual((pathlib.Path(folder) / name).read_text(),
                                 (committed / name).read_text(), name)

    def test_check_command_fails_on_bad_file(self):
        with tempfile.TemporaryDirectory() as folder:
            path = pathlib.Path(folder) / "case.hex"
            words = list(self.words)
            words[2] += 1
            path.write_text("\n".join(f"{word:016x}" for word in words) + "\n")
            self.assertEqual(model.main(["--presort-run", "8", "check", str(path)]), 1)
            self.assertEqual(model.main(["--presort-run", "8", "check"]), 1)



class StatusBits(unittest.TestCase):
    """Sticky status bits from release 1.2.1 (interface specification, 5.2 and 7)."""

    def finished(self, truncated=False):
        status = model.Status()
        self.assertTrue(status.cycle(start=True))
        if truncated:
            status.cycle(truncation=True)
        status.cycle(block_end=True)
        return status

    def test_accepted_start_clears_done_and_truncated(self):
        status = self.finished(truncated=True)
        self.assertEqual(status.bits(), 0x24)
        self.assertTrue(status.cycle(start=True))
        self.assertEqual(status.bits(), 0)

    def test_refused_start_clears_nothing(self):
        status = self.finished(truncated=True)
        status.cycle(bist=True)
        self.assertFalse(status.cycle(start=True))
        self.assertEqual(status.bits(), 0x2C)

    def test_accepted_start_keeps_refused(self):
        status = self.finished()
        status.in_flight = True
        self.assertFalse(status.cycle(start=True))
        status.cycle(block_end=True)
        self.assertEqual(status.bits(), 0x0C)
        self.assertTrue(status.cycle(start=True))
        self.assertEqual(status.bits(), 0x08)

    def test_start_and_clear_in_one_write(self):
        status = self.finished()
        status.in_flight = True
        status.cycle(start=True)
        status.cycle(block_end=True)
        self.assertTrue(status.cycle(start=True, clear=True))
        self.assertEqual(status.bits(), 0)

    def test_event_beside_clear_stays_set(self):
        status = model.Status()
        status.cycle(start=True)
        status.cycle(truncation=True, block_end=True, clear=True)
        self.assertEqual(status.bits(), 0x24)
        status.cycle(clear=True)
        self.assertEqual(status.bits(), 0)

    def test_events_only_in_flight(self):
        status = self.finished()
        with self.assertRaises(ValueError):
            status.cycle(start=True, block_end=True)

if __name__ == "__main__":
    unittest.main()
