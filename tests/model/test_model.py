import contextlib
import io
import json
import random
import tempfile
import unittest
from pathlib import Path

from tests.model import bucket as bk
from tests.model import checker, emulate, requests, scenario, secded
from tests.model.crc import crc16, crc32c, idle_check
from tests.model.engine import Engine
from tests.model.frames import (FLAG_COUNT_REPAIRED, FLAG_ECC_CORRECTED, FLAG_ECC_DROPPED,
                                FLAG_FP_VALID, FLAG_REPLACED, FLAG_RESYNC, FLAG_SATURATED, REASON_LINK,
                                REASON_LOST, VERDICT_UNRESOLVED,
                                START_WORD, VERDICT_ABSENT, VERDICT_DUPLICATE, VERDICT_NEW,
                                VERDICT_RELEASED, decode_return_stream, digest, parse_result,
                                release_frame, result_frame, status_frame, words_of, write_frame)

CASES = Path(__file__).parents[1] / "cases"


def fingerprint_in(bucket_index, tag):
    return ((tag << 18) | bucket_index).to_bytes(32, "big")


class CrcTest(unittest.TestCase):
    def test_check_values(self):
        self.assertEqual(crc32c(b"123456789"), 0xE3069283)
        self.assertEqual(crc16(b"123456789"), 0x29B1)

    def test_idle_check(self):
        self.assertEqual(idle_check(0x12345678), crc16(bytes.fromhex("12345678")) ^ 0xA55A)

    def test_bad_input_changes_crc(self):
        self.assertNotEqual(crc32c(b"123456788"), 0xE3069283)


class SecdedTest(unittest.TestCase):
    def test_positions(self):
        self.assertEqual(secded.POSITIONS[:5], [3, 5, 6, 7, 9])
        self.assertEqual(secded.POSITIONS[-1], 359)

    def test_zero_word_is_clean(self):
        self.assertEqual(secded.decode(0), (secded.CLEAN, 0))

    def test_every_single_error_is_corrected(self):
        data = random.Random(1).getrandbits(350)
        word = secded.encode(data)
        self.assertEqual(secded.decode(word), (secded.CLEAN, data))
        for bit in range(360):
            self.assertEqual(secded.decode(word ^ (1 << bit)), (secded.CORRECTED, data), bit)

    def test_double_errors_are_uncorrectable(self):
        rng = random.Random(2)
        data = rng.getrandbits(350)
        word = secded.encode(data)
        for _ in range(300):
            first, second = rng.sample(range(360), 2)
            self.assertEqual(secded.decode(word ^ (1 << first) ^ (1 << second))[0],
                             secded.UNCORRECTABLE)

    def test_syndrome_naming_no_bit(self):
        word = secded.encode(0) ^ (0x1FF << 350) ^ (1 << 359)
        self.assertEqual(secded.decode(word)[0], secded.UNCORRECTABLE)


class HashTest(unittest.TestCase):
    def test_known_digests(self):
        self.assertEqual(digest(b"abc", "A").hex(),
                         "ba7816bf8f01cfea414140de5dae2223b00361a396177a9cb410ff61f20015ad")
        self.assertEqual(digest(b"abc", "B").hex(),
                         "508c5e8c327c14e2e1a72ba34eeb452f37458b209ed63a294d999b4c86675982")


class FrameTest(unittest.TestCase):
    def test_write_frame_lengths(self):
        self.assertEqual(len(write_frame(1, 2, 0, bytes(4096))), 688)
        self.assertEqual(len(write_frame(1, 2, 0, bytes(256))), 48)
        self.assertEqual(len(release_frame(1, 2, 0, bytes(32))), 11)

    def test_header_layout(self):
        words = write_frame(0x01020304, 0x0A0B0C0D0E0F, 0x1234, bytes(4096))
        self.assertEqual(words[0], START_WORD)
        head = b"".join(w.to_bytes(6, "big") for w in words[1:5])
        self.assertEqual(head[:4], bytes([1, 2, 3, 4]))
        self.assertEqual(head[4:10], bytes.fromhex("0a0b0c0d0e0f"))
        self.assertEqual(head[10:12], bytes.fromhex("1234"))
        self.assertEqual(int.from_bytes(head[16:20], "big"), crc32c(bytes(4096)))
        self.assertEqual(int.from_bytes(head[20:24], "big"), crc32c(head[:20]))
        tail = words[-1].to_bytes(6, "big")
        self.assertEqual(tail[4:], bytes(2))

    def test_return_stream_round_trip(self):
        result = bytes(range(46))
        result += crc16(result).to_bytes(2, "big")
        stream = status_frame(0x05) + result_frame(result) + status_frame(0x0F)
        frames, errors = decode_return_stream(stream)
        self.assertEqual(errors, [])
        self.assertEqual(frames, [("status", 5), ("result", result), ("status", 15)])
        self.assertTrue(parse_result(result)["crc_good"])
        broken = bytearray(stream)
        broken[4] ^= 1
        self.assertTrue(decode_return_stream(bytes(broken))[1])

    def test_words_of(self):
        self.assertEqual(words_of(bytes(range(12))), [0x000102030405, 0x060708090A0B])


class BucketTest(unittest.TestCase):
    def test_round_trip(self):
        bucket = bk.Bucket()
        rng = random.Random(3)
        bucket.entries = [rng.getrandbits(360) for _ in range(8)]
        bucket.counts = [rng.getrandbits(18) for _ in range(8)]
        bucket.order = rng.getrandbits(24)
        again = bk.Bucket.from_words(bucket.to_words())
        self.assertEqual(again.to_bits(), bucket.to_bits())
        self.assertEqual(len(bucket.to_words()), 96)

    def test_empty_bucket(self):
        self.assertEqual(bk.count_decode(0), (0, True))
        self.assertEqual(bk.order_decode(0), list(range(8)))

    def test_count_parity(self):
        word = bk.count_encode(0x0103)
        self.assertEqual(bk.count_decode(word), (0x0103, True))
        self.assertFalse(bk.count_decode(word ^ 1)[1])
        self.assertFalse(bk.count_decode(word ^ (1 << 17))[1])

    def test_order_field(self):
        ways = [3, 1, 0, 2, 7, 6, 5, 4]
        self.assertEqual(bk.order_decode(bk.order_encode(ways)), ways)
        self.assertEqual(bk.move_front(ways, 7), [7, 3, 1, 0, 2, 6, 5, 4])


class EngineTest(unittest.TestCase):
    def test_new_then_duplicate(self):
        engine = Engine()
        fp = fingerprint_in(5, 1)
        first = engine.write(1, fp, 0x111, 0)
        second = engine.write(2, fp, 0x222, 0)
        self.assertEqual((first.verdict, first.block, first.flags), (VERDICT_NEW, 0x111, FLAG_FP_VALID))
        self.assertEqual((second.verdict, second.block), (VERDICT_DUPLICATE, 0x111))
        self.assertEqual(second.extra["count"], 2)

    def test_full_bucket_replaces_least_recent(self):
        engine = Engine()
        for tag in range(8):
            self.assertEqual(engine.write(tag, fingerprint_in(9, tag), tag, 0).extra["way"], tag)
        engine.write(20, fingerprint_in(9, 0), 0, 0)
        result = engine.write(21, fingerprint_in(9, 100), 0x999, 0)
        self.assertEqual(result.verdict, VERDICT_NEW)
        self.assertTrue(result.flags & FLAG_REPLACED)
        self.assertEqual(result.extra["way"], 1)
        self.assertEqual(engine.write(22, fingerprint_in(9, 1), 5, 0).verdict, VERDICT_NEW)

    def test_saturation_and_repair(self):
        engine = Engine()
        fp = fingerprint_in(11, 2)
        engine.write(1, fp, 1, 0)
        stored = engine.bucket(11)
        stored.counts[0] = bk.count_encode(0xFFFE)
        result = engine.write(2, fp, 1, 0)
        self.assertTrue(result.flags & FLAG_SATURATED)
        result = engine.write(3, fp, 1, 0)
        self.assertEqual(result.extra["count"], 0xFFFF)
        stored.counts[0] = bk.count_encode(7) ^ (1 << 16)
        result = engine.write(4, fp, 1, 0)
        self.assertEqual(result.verdict, VERDICT_DUPLICATE)
        self.assertTrue(result.flags & FLAG_COUNT_REPAIRED and result.flags & FLAG_SATURATED)
        self.assertEqual(bk.count_decode(stored.counts[0]), (0xFFFF, True))

    def test_uncorrectable_way_is_free(self):
        engine = Engine()
        fp = fingerprint_in(13, 3)
        engine.write(1, fp, 1, 0)
        engine.inject(13, 0, 0b11)
        result = engine.write(2, fp, 2, 0)
        self.assertEqual((result.verdict, result.extra["way"]), (VERDICT_NEW, 0))
        self.assertTrue(result.flags & FLAG_ECC_DROPPED)

    def test_corrected_way_still_matches(self):
        engine = Engine()
        fp = fingerprint_in(14, 3)
        engine.write(1, fp, 0x55, 0)
        engine.inject(14, 2, 1 << 7)
        result = engine.write(2, fp, 2, 0)
        self.assertEqual((result.verdict, result.block), (VERDICT_DUPLICATE, 0x55))
        self.assertTrue(result.flags & FLAG_ECC_CORRECTED)
        again = engine.write(3, fp, 2, 0)
        self.assertTrue(again.dont_care & FLAG_ECC_CORRECTED)

    def test_release(self):
        engine = Engine()
        fp = fingerprint_in(15, 4)
        engine.write(1, fp, 0x10, 0)
        self.assertEqual(engine.release(2, fp, 0x11, 0).verdict, VERDICT_ABSENT)
        self.assertEqual(engine.release(3, fp, 0x10, 0).verdict, VERDICT_RELEASED)
        self.assertEqual(engine.release(4, fp, 0x10, 0).verdict, VERDICT_ABSENT)
        self.assertEqual(engine.write(5, fp, 0x12, 0).verdict, VERDICT_NEW)

    def test_sequence_gaps(self):
        engine = Engine()
        self.assertEqual(engine.sequence(100, True), ([], False))
        lost, resync = engine.sequence(103, True)
        self.assertEqual(([r.seq for r in lost], resync), ([101, 102], False))
        self.assertTrue(all(r.reason == REASON_LOST for r in lost))
        lost, resync = engine.sequence(104 + 1024, False)
        self.assertEqual((len(lost), resync), (1024, False))
        self.assertEqual(engine.sequence(104 + 1024 + 1025, True), ([], True))
        self.assertEqual(engine.sequence(5, True), ([], True))

    def test_idle_words_never_resync(self):
        engine = Engine()
        engine.sequence(100, True)
        self.assertEqual(engine.sequence(101 + 5000, False), ([], False))
        self.assertEqual(engine.sequence(50, False), ([], False))
        self.assertEqual(engine.sequence(101, True), ([], False))
        self.assertEqual(engine.sequence(5000, True), ([], True))

    def test_uncorrectable_way_cleared_by_any_lookup(self):
        engine = Engine()
        kept, dropped = fingerprint_in(16, 1), fingerprint_in(16, 2)
        engine.write(1, kept, 0x21, 0)
        engine.write(2, dropped, 0x22, 0)
        engine.inject(16, 11, 0b11 << 8)
        result = engine.release(3, fingerprint_in(16, 3), 0x23, 0)
        self.assertEqual(result.verdict, VERDICT_ABSENT)
        self.assertTrue(result.flags & FLAG_ECC_DROPPED)
        self.assertEqual((engine.bucket(16).entries[1], engine.bucket(16).counts[1]), (0, 0))
        again = engine.write(4, kept, 0x24, 0)
        self.assertEqual(again.verdict, VERDICT_DUPLICATE)
        self.assertFalse(again.flags & FLAG_ECC_DROPPED)
        self.assertFalse(again.dont_care & FLAG_ECC_DROPPED)

    def test_sequence_wraps(self):
        engine = Engine()
        engine.sequence(0xFFFFFFFF, True)
        self.assertEqual([r.seq for r in engine.sequence(1, True)[0]], [0])


class ScenarioTest(unittest.TestCase):
    def test_every_case_builds(self):
        cases = sorted(CASES.glob("*.yaml"))
        self.assertTrue(cases, "no scenario files")
        for case in cases:
            with self.subTest(case=case.name), tempfile.TemporaryDirectory() as out:
                scenario.build(case, out, "A", 256)
                self.assertTrue((Path(out) / "stimulus.txt").read_text().endswith("end\n"))

    def test_bad_scenario_is_refused(self):
        with tempfile.TemporaryDirectory() as out:
            path = Path(out) / "bad.yaml"
            path.write_text("steps:\n  - write: {same_as: nobody}\n")
            with self.assertRaises(scenario.ScenarioError):
                scenario.build(path, out)


class CheckerTest(unittest.TestCase):
    CASE = """
seed: 4
steps:
  - write: {count: 3}
  - write: {label: twin, payload: zero}
  - write: {same_as: twin}
  - write: {bucket_of: twin}
  - write: {error: body_crc}
  - write: {error: header_crc}
  - write: {skip: 3}
  - release: {of: twin}
  - write: {error: header_crc}
"""

    def run_checker(self, corrupt=None):
        with tempfile.TemporaryDirectory() as out:
            path = Path(out) / "case.yaml"
            path.write_text(self.CASE)
            scenario.build(path, out, "A", 256)
            emulate.emulate(out, corrupt)
            with contextlib.redirect_stdout(io.StringIO()):
                return checker.check(out)

    def test_ideal_engine_passes(self):
        self.assertTrue(self.run_checker())

    def test_planted_faults_are_caught(self):
        for fault in ("verdict", "order", "missing", "crc", "repeat", "flag", "counter", "fill_failed"):
            with self.subTest(fault=fault):
                self.assertFalse(self.run_checker(fault))


class RuleCheckerTest(unittest.TestCase):
    """Idle words never resync, four CRC failures take the link down, hold_off covers ready, and
    every lookup clears an uncorrectable way."""

    CASE = """
seed: 6
steps:
  - define: {label: kept, payload_seed: 601}
  - define: {label: broken, bucket_of: kept}
  - preload: {ways: [{payload: kept, block: 0x10}, null, {payload: broken, block: 0x11}]}
  - inject: {bucket_of: kept, way: 2, entry_bits: [3, 200]}
  - write: {same_as: kept}
  - write: {same_as: kept}
  - write: {skip: 5000}
  - write: {error: body_crc}
  - write: {error: header_crc}
  - write: {error: reserved_type}
  - write: {error: body_crc}
  - write: {error: body_crc}
  - write: {}
"""

    def run_checker(self, corrupt=None, case=None):
        with tempfile.TemporaryDirectory() as out:
            path = Path(out) / "case.yaml"
            path.write_text(case or self.CASE)
            scenario.build(path, out, "A", 256)
            emulate.emulate(out, corrupt)
            with contextlib.redirect_stdout(io.StringIO()):
                return checker.check(out)

    def test_ideal_engine_passes(self):
        self.assertTrue(self.run_checker())

    def test_planted_faults_are_caught(self):
        for fault in ("resync", "no_scrub", "hold_off", "no_loss", "extra_loss"):
            with self.subTest(fault=fault):
                self.assertFalse(self.run_checker(fault))

    def test_release_with_lookups_disabled(self):
        case = ("steps:\n  - write: {label: a}\n  - spi_write: {addr: 1, data: 0}\n"
                "  - write: {same_as: a}\n  - release: {of: a}\n  - spi_write: {addr: 1, data: 2}\n"
                "  - write: {same_as: a}\n")
        self.assertTrue(self.run_checker(case=case))
        self.assertFalse(self.run_checker("release_lookup", case=case))

    def test_three_failures_and_a_good_frame_keep_the_link(self):
        case = "steps:\n" + "  - write: {error: body_crc}\n" * 3 + "  - write: {}\n" + \
            "  - write: {error: header_crc}\n" * 3
        self.assertTrue(self.run_checker(case=case))
        self.assertFalse(self.run_checker("extra_loss", case=case))


class LinkRuleTest(unittest.TestCase):
    """A result still waiting when the link is lost comes back unresolved (link), and one that
    arrives decided after the status frame showing the loss fails."""

    CASE = "steps:\n  - write: {label: a}\n  - write: {}\n  - write: {same_as: a}\n"

    def run_checker(self, as_link):
        with tempfile.TemporaryDirectory() as out:
            path = Path(out) / "case.yaml"
            path.write_text(self.CASE)
            scenario.build(path, out, "A", 256)
            emulate.emulate(out)
            log = Path(out) / "tb.log"
            lines = log.read_text().splitlines()
            results = [n for n, line in enumerate(lines) if line.startswith("result ")]
            sent_end = max(int(line.split()[1]) for line in lines if line.startswith("sent "))
            # the last result waits in the store until 40 us after its frame, and the loss comes first
            fall = sent_end + 40 * checker.PS_PER_US
            data = bytearray(bytes.fromhex(lines[results[-1]].split()[2]))
            if as_link:
                data[4] = REASON_LINK << 4 | VERDICT_UNRESOLVED
                data[5] &= FLAG_FP_VALID | FLAG_RESYNC
                data[40:46] = bytes(6)
                data[46:48] = crc16(bytes(data[:46])).to_bytes(2, "big")
            lines[results[-1]] = f"result {fall + checker.PS_PER_US} {data.hex()}"
            done = [n for n, line in enumerate(lines) if line.startswith("event") and "counters" in line][0]
            lines[done] = f"event {fall + 20 * checker.PS_PER_US} counters 16=0"
            lines[-1] = f"done {fall + 30 * checker.PS_PER_US}"
            lines += [f"event {fall - 2 * checker.PS_PER_US} link_loss_start",
                      f"status {fall} 0e", f"status {fall + 10 * checker.PS_PER_US} 0f"]
            lines.sort(key=lambda line: int(line.split()[1]))
            log.write_text("\n".join(lines) + "\n")
            with contextlib.redirect_stdout(io.StringIO()):
                return checker.check(out)

    def test_waiting_result_goes_as_link(self):
        self.assertTrue(self.run_checker(as_link=True))

    def test_decided_after_the_loss_fails(self):
        self.assertFalse(self.run_checker(as_link=False))


class EpochChangeTest(unittest.TestCase):
    """A result that leaves after the link loss comes back link, whatever was decided."""

    CASE = "steps:\n  - write: {label: first}\n  - drain: {}\n  - write: {same_as: first}\n"

    def run_checker(self, verdict_link, result_delay_us):
        with tempfile.TemporaryDirectory() as out:
            path = Path(out) / "case.yaml"
            path.write_text(self.CASE)
            scenario.build(path, out, "A", 256)
            emulate.emulate(out)
            log = Path(out) / "tb.log"
            lines = log.read_text().splitlines()
            results = [n for n, line in enumerate(lines) if line.startswith("result ")]
            sent = [int(line.split()[1]) for line in lines if line.startswith("sent ")]
            loss = sent[-1] + 100_000
            data = bytearray(bytes.fromhex(lines[results[-1]].split()[2]))
            if verdict_link:
                data[4] = 4 << 4 | 2
                data[40:46] = bytes(6)
                data[46:48] = crc16(bytes(data[:46])).to_bytes(2, "big")
            lines[results[-1]] = f"result {loss + int(result_delay_us * 1e6)} {data.hex()}"
            counters = next(n for n, line in enumerate(lines) if " counters " in line)
            if verdict_link:
                lines[counters] = lines[counters].replace(" 13=1 14=0 ", " 13=0 14=1 ")
            lines[results[-1]:results[-1]] = [f"event {loss} raw_loss", f"status {loss + 500_000} 0e",
                                              f"status {loss + 5_000_000} 0f"]
            end = loss + 20_000_000
            lines = [f"{line.split()[0]} {end} {' '.join(line.split()[2:])}"
                     if line.split()[0] in ("event", "done") and " raw_loss" not in line else line for line in lines]
            lines.sort(key=lambda line: (line.startswith("done"), int(line.split()[1])))
            log.write_text("\n".join(lines) + "\n")
            with contextlib.redirect_stdout(io.StringIO()):
                return checker.check(out)

    def test_link_after_the_loss_passes(self):
        self.assertTrue(self.run_checker(True, 10))

    def test_duplicate_after_the_loss_fails(self):
        self.assertFalse(self.run_checker(False, 10))

    def test_duplicate_sent_as_the_loss_is_seen_passes(self):
        self.assertTrue(self.run_checker(False, 1))


class SoftResetTest(unittest.TestCase):
    """Each domain written to SOFT_RESET runs its own reset, for its full length."""

    def run_checker(self, lines):
        meta = {"frames": [], "checks": {}, "events": [
            {"before_frame": 0, "op": "reset", "domain": domain} for domain in ("sdram", "core")]}
        with tempfile.TemporaryDirectory() as out:
            log = Path(out) / "tb.log"
            log.write_text("event 1000000 spi_write 2 0000000c\n" + "".join(f"event {n * 1_000_000} {line}\n"
                                                                            for n, line in lines))
            check = checker.Checker(meta, checker.Log(log))
            check._soft_resets()
            return check.failed

    def test_both_resets_pass(self):
        self.assertEqual(self.run_checker([(1, "reset_start core"), (1, "reset_start sdram"),
                                           (6, "reset_end sdram 514"), (7, "reset_end core 513")]), [])

    def test_missing_short_or_unmeasured_reset_fails(self):
        self.assertTrue(self.run_checker([(1, "reset_start core"), (7, "reset_end core 513")]))
        self.assertTrue(self.run_checker([(1, "reset_start core"), (1, "reset_start sdram"),
                                          (3, "reset_end sdram 300"), (7, "reset_end core 513")]))
        self.assertTrue(self.run_checker([(1, "reset_start core"), (1, "reset_start sdram"),
                                          (6, "reset_end sdram"), (7, "reset_end core 513")]))


class BucketImageTest(unittest.TestCase):
    """A bucket image read from the SDRAM after its set took another bucket."""

    CASE = """
seed: 8
steps:
  - write: {label: kept}
  - write: {same_as: kept}
  - write: {label: gone}
  - release: {of: gone}
  - write: {set_of: kept}
  - write: {set_of: gone}
  - drain: {}
  - check_bucket: {bucket_of: kept}
  - check_bucket: {bucket_of: gone}
  - write: {same_as: gone}
"""

    def run_checker(self, corrupt=None, case=None):
        with tempfile.TemporaryDirectory() as out:
            path = Path(out) / "case.yaml"
            path.write_text(case or self.CASE)
            scenario.build(path, out, "A", 256)
            emulate.emulate(out, corrupt)
            with contextlib.redirect_stdout(io.StringIO()):
                return checker.check(out)

    def test_ideal_engine_passes(self):
        self.assertTrue(self.run_checker())

    def test_planted_faults_are_caught(self):
        for fault in ("stale_bucket", "no_bucket"):
            with self.subTest(fault=fault):
                self.assertFalse(self.run_checker(fault))

    def test_cached_bucket_is_refused(self):
        case = "steps:\n  - write: {label: a}\n  - drain: {}\n  - check_bucket: {bucket_of: a}\n"
        with self.assertRaises(scenario.ScenarioError):
            self.run_checker(case=case)
        case = "steps:\n  - write: {label: a}\n  - write: {set_of: a}\n  - check_bucket: {bucket_of: a}\n"
        with self.assertRaises(scenario.ScenarioError):
            self.run_checker(case=case)


class DigestBacklogTest(unittest.TestCase):
    """The grant that ends a stall with every lane holding a digest goes to the lane asked for."""

    CASE = "checks:\n  digest_backlog: {lanes: 8, lane: 3}\nsteps:\n  - write: {count: 2}\n"

    def run_checker(self, grants):
        with tempfile.TemporaryDirectory() as out:
            path = Path(out) / "case.yaml"
            path.write_text(self.CASE)
            scenario.build(path, out, "A", 256)
            emulate.emulate(out)
            log = Path(out) / "tb.log"
            lines = log.read_text().splitlines()
            lines[1:1] = [f"grant {100 + n} {lane} 0 {holding}" for n, (lane, holding) in enumerate(grants)]
            log.write_text("\n".join(lines) + "\n")
            with contextlib.redirect_stdout(io.StringIO()):
                return checker.check(out)

    def test_backlog_in_the_right_lane_passes(self):
        self.assertTrue(self.run_checker([(2, 1), (3, 8), (4, 7)]))

    def test_wrong_lane_or_no_backlog_fails(self):
        self.assertFalse(self.run_checker([(4, 8), (3, 8)]))
        self.assertFalse(self.run_checker([(3, 7)]))
        self.assertFalse(self.run_checker([]))


class IdleGapTest(unittest.TestCase):
    """Lost numbers announced by raw idle words, more of them in all than one gap may hold."""

    CASE = """
steps:
  - write: {label: a}
  - raw:
      words:
        - {idle_offset: 1000, count: 3}
        - {idle_offset: 1001, through: 1003, count: 2}
  - write: {same_as: a, skip: 1003}
"""

    def run_checker(self, corrupt=None):
        with tempfile.TemporaryDirectory() as out:
            path = Path(out) / "case.yaml"
            path.write_text(self.CASE)
            scenario.build(path, out, "A", 256)
            emulate.emulate(out, corrupt)
            with contextlib.redirect_stdout(io.StringIO()):
                return checker.check(out)

    def test_ideal_engine_passes(self):
        self.assertTrue(self.run_checker())

    def test_planted_faults_are_caught(self):
        for fault in ("missing", "order", "verdict", "repeat"):
            with self.subTest(fault=fault):
                self.assertFalse(self.run_checker(fault))

    def test_idle_words_are_recorded(self):
        with tempfile.TemporaryDirectory() as out:
            path = Path(out) / "case.yaml"
            path.write_text(self.CASE)
            builder = scenario.build(path, out, "A", 256)
        self.assertEqual([event["seq"] for event in builder.events if event["op"] == "idle"],
                         [2001, 2002, 2003, 2004])
        self.assertIn("raw 9 0", builder.commands)


class RepeatedLinkLossTest(unittest.TestCase):
    def build(self, steps):
        with tempfile.TemporaryDirectory() as out:
            path = Path(out) / "case.yaml"
            path.write_text("steps:\n  - write: {}\n" + steps)
            return scenario.build(path, out, "A", 256).commands

    def test_count_is_the_same_as_repeated_steps(self):
        repeated = self.build("  - link_loss: {us: 1, count: 3, running_us: 0.3}\n")
        spelled = self.build("  - link_loss: {us: 1}\n  - pause: {us: 0.3}\n" * 3)
        self.assertEqual(repeated, spelled)

    def test_count_without_running_time_is_refused(self):
        with self.assertRaises(scenario.ScenarioError):
            self.build("  - link_loss: {us: 1, count: 3}\n")


class RequestHeldTest(unittest.TestCase):
    """A frame's request reaches the engine only after the losses asked for and their retrain."""

    CASE = "checks:\n  request_held: {of: a, losses: 2}\nsteps:\n  - write: {label: a}\n"

    def run_checker(self, extra):
        with tempfile.TemporaryDirectory() as out:
            path = Path(out) / "case.yaml"
            path.write_text(self.CASE)
            scenario.build(path, out, "A", 256)
            emulate.emulate(out)
            log = Path(out) / "tb.log"
            lines = log.read_text().splitlines()
            end = max(int(line.split()[1]) for line in lines if line.startswith("sent "))
            done = next(n for n, line in enumerate(lines) if line.startswith("done"))
            lines[done:done] = [line.format(*(end + n * 100_000 for n in range(12))) for line in extra]
            log.write_text("\n".join(lines) + "\n")
            meta = json.loads((Path(out) / "frames.json").read_text())
            check = checker.Checker(meta, checker.Log(log))
            check._request_held()
            return check.failed

    REQUEST = "request {} 0 0 1000 0 000040000000 0000 0 " + "0" * 64 + " 1 0"
    LOSSES = ["event {1} link_loss_start", "status {2} 0e", "event {3} link_loss_start", "status {5} 0f"]

    def test_held_through_both_losses_passes(self):
        self.assertEqual(self.run_checker(self.LOSSES + [self.REQUEST.replace("{}", "{7}")]), [])

    def test_early_or_missing_request_fails(self):
        self.assertTrue(self.run_checker(self.LOSSES + [self.REQUEST.replace("{}", "{4}")]))
        self.assertTrue(self.run_checker(self.LOSSES[:2] + ["status {5} 0f", self.REQUEST.replace("{}", "{7}")]))
        self.assertTrue(self.run_checker(self.LOSSES))


class RequestCheckerTest(unittest.TestCase):
    def run_checker(self, corrupt=None):
        with tempfile.TemporaryDirectory() as out:
            path = Path(out) / "case.yaml"
            path.write_text(CheckerTest.CASE)
            scenario.build(path, out, "A", 256)
            emulate.emulate_requests(out, corrupt)
            with contextlib.redirect_stdout(io.StringIO()):
                return requests.check(out)

    def test_ideal_receive_path_passes(self):
        self.assertTrue(self.run_checker())

    def test_planted_faults_are_caught(self):
        for fault in ("digest", "extra_gap", "missing", "order"):
            with self.subTest(fault=fault):
                self.assertFalse(self.run_checker(fault))


if __name__ == "__main__":
    unittest.main()
