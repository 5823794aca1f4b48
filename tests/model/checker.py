"""Compare a top-level testbench log with the sequential engine.

The testbench records what it sent, the results and status frames it decoded,
its SPI reads and its own protocol errors. The checker replays the frames
through the engine in send order. Where the specification lets timing decide
the outcome (link loss, an sdram reset, a burst above the pacing limit, a
core reset), the observed result picks the branch, and the engine follows it.
"""

import json
from dataclasses import dataclass
from pathlib import Path

from . import bucket as bk
from . import secded
from .engine import Engine, Result, unresolved
from .frames import (FLAG_COUNT_REPAIRED, FLAG_ECC_CORRECTED, FLAG_ECC_DROPPED, FLAG_FP_VALID,
                     FLAG_NAMES, FLAG_REPLACED, FLAG_RESYNC, REASON_CRC, REASON_LINK, REASON_LOST,
                     REASON_NAMES, REASON_OVERRUN, REASON_SDRAM, VERDICT_NAMES, VERDICT_UNRESOLVED,
                     parse_result)

PS_PER_US = 1_000_000
WINDOW_PS = 150 * PS_PER_US
SETTLE_PS = 5 * PS_PER_US
LATENCY_LIMIT_PS = 100 * PS_PER_US
REPEAT_DEPTH = 8
# the specification's delay per lost result ahead (its result frame and the status frame after it)
LOST_RESULT_PS = 370_000
CRC_RUN_LOSS = 4
LOSS_SEEN_PS = 30 * PS_PER_US
RETRAIN_LIMIT_PS = 1000 * PS_PER_US
# a result frame that ends this long after the first status frame with aligned clear was sent
# after the epoch changed
EPOCH_SEEN_PS = 2 * PS_PER_US
SOFT_RESET_CYCLES = 512
RESET_RELEASE_CYCLES = 8
RESET_SEEN_PS = 2 * PS_PER_US
# an SPI transfer of 40 bits at 10 MHz, logged as it ends
SPI_WRITE_PS = 5 * PS_PER_US

COUNTERS = {
    0x12: ("verdict new", lambda r: r["verdict"] == 0),
    0x13: ("verdict duplicate", lambda r: r["verdict"] == 1),
    0x14: ("verdict unresolved", lambda r: r["verdict"] == 2),
    0x15: ("verdict released or absent", lambda r: r["verdict"] in (3, 4)),
    0x17: ("payload CRC errors", lambda r: r["verdict"] == 2 and r["reason"] == REASON_CRC),
    0x18: ("overruns", lambda r: r["verdict"] == 2 and r["reason"] == REASON_OVERRUN),
    0x19: ("lost sequence numbers", lambda r: r["verdict"] == 2 and r["reason"] == REASON_LOST),
    0x1A: ("ECC corrected", lambda r: bool(r["flags"] & FLAG_ECC_CORRECTED)),
    0x1B: ("ECC uncorrectable", lambda r: bool(r["flags"] & FLAG_ECC_DROPPED)),
    0x1C: ("count parity errors", lambda r: bool(r["flags"] & FLAG_COUNT_REPAIRED)),
    0x20: ("replacements in full buckets", lambda r: bool(r["flags"] & FLAG_REPLACED)),
    0x23: ("resyncs", lambda r: bool(r["flags"] & FLAG_RESYNC)),
}


@dataclass
class Observed:
    time: int
    raw: bytes
    fields: dict


class Log:
    def __init__(self, path):
        self.sent = {}
        self.results = []
        self.status = []
        self.spi = []
        self.events = []
        self.buckets = []
        self.grants = []
        self.requests = []
        self.errors = []
        self.notes = []
        self.done = None
        self.unparsed = []
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            try:
                self._line(words)
            except (ValueError, IndexError):
                self.unparsed.append(f"line {number}: {line}")

    def _line(self, words):
        kind, time = words[0], int(words[1]) if len(words) > 1 else 0
        if kind == "sent":
            self.sent[int(words[2])] = {"start": int(words[5]), "end": time,
                                        "seq": int(words[3]), "state": words[4]}
        elif kind == "result":
            raw = bytes.fromhex(words[2])
            if len(raw) != 48:
                raise ValueError("result length")
            self.results.append(Observed(time, raw, parse_result(raw)))
        elif kind == "status":
            self.status.append((time, int(words[2], 16)))
        elif kind == "spi":
            # expect is '-', a hex value, '@name' to record the value, or '@name+N' for a change
            expect = words[4]
            if expect != "-" and not expect.startswith("@"):
                int(expect, 16)
            self.spi.append((time, int(words[2]), int(words[3], 16), expect))
        elif kind == "event":
            self.events.append((time, words[2], words[3:]))
        elif kind == "error":
            self.errors.append((time, " ".join(words[2:])))
        elif kind == "note":
            self.notes.append((time, " ".join(words[2:])))
        elif kind == "done":
            self.done = time
        elif kind == "bucket":
            image = [int(word, 16) for word in words[3:]]
            if len(image) != 96:
                raise ValueError("bucket image length")
            self.buckets.append((time, int(words[2]), image))
        elif kind == "grant":
            self.grants.append((time, int(words[2]), int(words[3]), int(words[4])))
        elif kind == "request":
            # time, kind, seq and epoch of a request the engine took
            self.requests.append((time, int(words[2]), int(words[4]), int(words[8])))
        else:
            raise ValueError(kind)


def describe(fields):
    flags = ",".join(name for bit, name in enumerate(FLAG_NAMES) if fields["flags"] >> bit & 1)
    text = f"seq {fields['seq']} {VERDICT_NAMES.get(fields['verdict'], fields['verdict'])}"
    if fields["reason"]:
        text += f"/{REASON_NAMES.get(fields['reason'], fields['reason'])}"
    return f"{text} flags[{flags}] block {fields['block']:#x} tenant {fields['tenant']}"


def describe_way(fields):
    if not fields["valid"]:
        return "no entry"
    return f"fingerprint {fields['fingerprint']:064x}"[:28] + f".. block {fields['block']:#x}"


class Checker:
    def __init__(self, meta, log: Log):
        self.meta = meta
        self.log = log
        self.frames = meta["frames"]
        self.passed = 0
        self.failed = []
        self.lines = []

    def check(self, condition, text):
        if condition:
            self.passed += 1
        else:
            self.failed.append(text)
        return condition

    # Windows

    def _event_times(self, name, argument=None):
        return [time for time, event, args in self.log.events
                if event == name and (argument is None or (args and args[0] == argument))]

    def _first_status_after(self, time, bit, value):
        for when, status in self.log.status:
            if when >= time and (status >> bit & 1) == value:
                return when
        return self.log.done or time

    def _aligned_falls(self):
        falls, previous = [], None
        for time, status in self.log.status:
            aligned = status & 1
            if previous == 1 and aligned == 0:
                falls.append(time)
            previous = aligned
        return falls

    def _noise_windows(self):
        windows = []
        for start in self._event_times("noise_start"):
            end = min([t for t in self._event_times("noise_end") if t >= start], default=self.log.done or start)
            windows.append((start, end))
        return windows

    def _windows(self):
        link, sdram = [], []
        self.falls = self._aligned_falls()
        # a core reset also takes the receiver down, but it clears the epoch and the store
        core_starts = self._event_times("reset_start", "core")
        self.epoch_falls = [fall for fall in self.falls
                            if not any(fall - LOSS_SEEN_PS <= start <= fall for start in core_starts)]
        self.loss_spans = []
        for start in (self._event_times("link_loss_start") + self._event_times("reset_start", "rx")
                      + self.falls):
            link.append((start - WINDOW_PS, self._first_status_after(start + 1, 0, 1) + SETTLE_PS))
            self.loss_spans.append((start, link[-1][1]))
        for start in self._event_times("reset_start", "core"):
            link.append((start - WINDOW_PS, start + WINDOW_PS))
        for start in self._event_times("reset_start", "sdram"):
            ready = self._first_status_after(self._first_status_after(start, 3, 0), 3, 1)
            sdram.append((start - WINDOW_PS, ready + SETTLE_PS))
        quiet = list(link) + list(sdram)
        self.noise = self._noise_windows()
        quiet.extend((start - WINDOW_PS, end + 4 * WINDOW_PS) for start, end in self.noise)
        for name in ("reset_start", "stall_start", "link_loss_start"):
            for start in self._event_times(name):
                quiet.append((start - WINDOW_PS, start + 4 * WINDOW_PS))
        self.link_windows, self.sdram_windows, self.latency_exempt = link, sdram, quiet
        self.tx_resets = self._event_times("reset_start", "tx") + self._event_times("reset_start", "core")
        self.epoch_changes = self._epoch_changes()

    def _epoch_changes(self):
        """(cause, seen) of each link loss that advanced the epoch.

        The epoch changes between the cause (a link loss, an rx reset, the bad words or CRC failures
        that declared the loss, or the start of noise) and the first status frame with aligned
        clear. A core reset clears the engine instead, so its loss is left out. The engine harness
        has no return link, and a result it takes from the engine may still be changed on its
        way out, so the rule is not judged there.
        """
        if self._event_times("unpaced"):
            return []
        cores = list(zip(self._event_times("reset_start", "core"), self._event_times("reset_end", "core")))
        causes = (self._event_times("link_loss_start") + self._event_times("reset_start", "rx")
                  + self._event_times("raw_loss") + [start for start, _ in self.noise]
                  + self._predicted_losses())
        changes = []
        for fall in self.falls:
            if any(start - PS_PER_US <= fall <= end + LOSS_SEEN_PS for start, end in cores):
                continue
            before = [time for time in causes if fall - LOSS_SEEN_PS <= time <= fall]
            if before:
                changes.append((max(before), fall))
        return changes

    def _after_epoch_change(self, sent, result):
        """The loss that a frame sent before it was still waiting for, if any."""
        for cause, seen in self.epoch_changes:
            if sent["end"] < cause and result.time > seen + EPOCH_SEEN_PS:
                return seen
        return None

    def _link_rule(self, sent, arrival):
        """Whether a frame's result may, and whether it must, come back unresolved (link).

        A result that has not left the return link whole when the epoch moves on is sent as link,
        wherever it waited. It may therefore be link if it arrives after a loss began and its frame
        started before the link was back. It must be link if it arrives after the status frame that
        first showed the loss and its frame had ended long before, because the tx side sees the new
        epoch within a fraction of a status frame and result frame after it sees aligned clear.
        """
        may = any(sent["start"] <= high and arrival >= start for start, high in self.loss_spans)
        must = any(arrival > fall and sent["end"] < fall - LOSS_SEEN_PS for fall in self.epoch_falls)
        return may, must

    @staticmethod
    def _inside(windows, time):
        return any(low <= time <= high for low, high in windows)

    def _lookup_state(self, time):
        """Return 'on', 'off' or 'either' for CONTROL.lookup_enable at time."""
        state, changes = True, []
        for when, event, args in self.log.events:
            if event == "spi_write" and int(args[0]) == 1:
                changes.append((when, bool(int(args[1], 16) >> 1 & 1)))
        for when, enable in changes:
            if when - WINDOW_PS <= time <= when + SETTLE_PS:
                return "either"
            if when < time:
                state = enable
        return "on" if state else "off"

    # Segments

    def _segments(self):
        """Split frames and results at each core reset."""
        resets = [(event["before_frame"]) for event in self.meta["events"]
                  if event["op"] == "reset" and event["domain"] == "core"]
        reset_ends = self._event_times("reset_end", "core")
        self.check(len(reset_ends) == len(resets),
                   f"{len(resets)} core resets asked for, {len(reset_ends)} seen to end")
        bounds = list(zip(resets, reset_ends))
        segments = []
        first_frame, first_time = 0, 0
        for frame_index, end_time in bounds:
            segments.append((first_frame, frame_index, first_time, end_time))
            first_frame, first_time = frame_index, end_time
        segments.append((first_frame, len(self.frames), first_time, None))
        return segments

    def run(self):
        self.check(not self.log.unparsed, f"unparsed log lines: {self.log.unparsed[:3]}")
        self.check(self.log.done is not None, "testbench did not reach the end of the scenario")
        for time, message in self.log.errors:
            self.check(False, f"testbench at {time / PS_PER_US:.3f} us: {message}")
        self._windows()
        self.engine = Engine()
        segments = self._segments()
        for number, (first, last, start, end) in enumerate(segments):
            results = [r for r in self.log.results
                       if r.time >= start and (end is None or r.time < end)]
            self._segment(first, last, results, final=(end is None), number=number)
        # the engine harness has no receiver, so it shows neither hold_off nor a loss of its own
        if not self._event_times("unpaced"):
            self._status_rule()
            self._losses()
            self._soft_resets()
        self._spi()
        self._rate()
        self._digest_backlog()
        self._request_held()
        return self

    def _request_held(self):
        """A frame's request reached the engine only after the given number of link losses.

        The losses counted are those that started after the frame's last word and before the engine
        took its request, and the request must come after the retrain that followed the last of
        them, so the request was in front of the engine for every epoch step.
        """
        want = self.meta.get("checks", {}).get("request_held")
        if want is None:
            return
        if self._event_times("unpaced"):
            self.lines.append("request held: not checked, the engine harness issues its requests itself")
            return
        frame = next((f for f in self.frames if f["label"] == want["of"]), None)
        if not self.check(frame is not None, f"request held: no frame labelled {want['of']}"):
            return
        sent = self.log.sent.get(frame["index"])
        if not self.check(sent is not None, f"request held: frame {want['of']} was never sent"):
            return
        taken = [(time, epoch) for time, kind, seq, epoch in self.log.requests
                 if seq == frame["seq"] and kind != 3 and time > sent["end"]]
        if not self.check(bool(taken), f"request held: the engine took no request for frame {want['of']} "
                          f"({len(self.log.requests)} requests logged)"):
            return
        time, epoch = taken[0]
        starts = [start for start in self._event_times("link_loss_start") if sent["end"] < start < time]
        back = None
        if starts:
            earlier = [status for when, status in self.log.status if when <= starts[-1]]
            clear = bool(earlier) and not earlier[-1] & 1
            for when, status in self.log.status:
                if when <= starts[-1]:
                    continue
                if not status & 1:
                    clear = True
                elif clear:
                    back = when
                    break
        ahead = sum(1 for when, _, _, _ in self.log.requests if sent["end"] < when < time)
        self.lines.append(f"request held: frame {want['of']} ended at {sent['end'] / PS_PER_US:.1f} us, and the "
                          f"engine took its request at {time / PS_PER_US:.1f} us (epoch {epoch}) after "
                          f"{ahead} other requests and {len(starts)} link losses"
                          + (f", aligned again at {back / PS_PER_US:.1f} us" if back is not None else ""))
        self.check(len(starts) == int(want["losses"]) and back is not None and back < time,
                   f"request held: frame {want['of']} reached the engine after {len(starts)} link losses"
                   + ("" if back is None else f" and the retrain at {back / PS_PER_US:.1f} us")
                   + f", want it held through {want['losses']} and their retrain")

    def _digest_backlog(self):
        """The first grant with every lane holding a digest, and the lane it went to."""
        want = self.meta.get("checks", {}).get("digest_backlog")
        if want is None:
            return
        if self._event_times("unpaced"):
            self.lines.append("digest backlog: not checked, the engine harness has no digest link")
            return
        full = [grant for grant in self.log.grants if grant[3] >= int(want["lanes"])]
        if not self.check(bool(full), f"no grant found {want['lanes']} lanes holding a digest "
                          f"({len(self.log.grants)} grants logged)"):
            return
        time, lane, buffer, holding = full[0]
        self.lines.append(f"digest backlog: at {time / PS_PER_US:.3f} us {holding} lanes held a digest, "
                          f"and lane {lane} buffer {buffer} was granted")
        self.check(lane == int(want["lane"]), f"the first grant with {holding} lanes holding a digest "
                   f"went to lane {lane}, want lane {want['lane']}")

    # Soft resets

    def _soft_resets(self):
        """Every domain written to SOFT_RESET runs its own reset, for its full length.

        The testbench starts one watcher for each domain written, just before the transfer, and
        logs the reset it sees with its length in cycles of the domain's clock. A write that lands
        in a running reset of its domain extends it, a stalled clock stretches it, and the core reset
        holds rx in reset for its own length, so the upper limit is only applied to a reset that
        none of these touched. A transfer that a core reset overlaps writes nothing.
        """
        domains = ("rx", "tx", "sdram", "core")
        writes = [(time, int(args[1], 16)) for time, event, args in self.log.events
                  if event == "spi_write" and int(args[0]) == 2]
        for domain in domains:
            asked = sum(1 for event in self.meta["events"] if event["op"] == "reset" and event["domain"] == domain)
            written = sum(1 for _, value in writes if value >> domains.index(domain) & 1)
            self.check(written == asked, f"{asked} {domain} soft resets in the scenario, {written} written")
        cores = list(zip(self._event_times("reset_start", "core"), self._event_times("reset_end", "core")))
        stalls = list(zip(self._event_times("stall_start"), self._event_times("stall_end")))
        for time, value in writes:
            where = f"SOFT_RESET write of {value:#x} at {time / PS_PER_US:.1f} us"
            if any(start < time - PS_PER_US and end > time - SPI_WRITE_PS for start, end in cores):
                self.lines.append(f"{where}: in a core reset, so it wrote nothing")
                continue
            for bit, domain in enumerate(domains):
                if not value >> bit & 1:
                    continue
                starts = [start for start in self._event_times("reset_start", domain)
                          if time - SPI_WRITE_PS <= start <= time + RESET_SEEN_PS]
                ends = [(when, args) for when, event, args in self.log.events if event == "reset_end"
                        and args and args[0] == domain and starts and when > starts[0]]
                if not self.check(bool(starts) and bool(ends), f"{where}: the {domain} reset did not run"):
                    continue
                end, args = ends[0]
                if not self.check(len(args) == 2 and args[1].isdigit(), f"{where}: {domain} reset length not logged"):
                    continue
                cycles = int(args[1])
                stretched = (any(other != time and starts[0] <= other <= end and other_value >> bit & 1
                                 for other, other_value in writes)
                             or any(low <= end and high >= starts[0] for low, high in stalls)
                             or (domain == "rx" and value >> 3 & 1))
                longest = None if stretched else SOFT_RESET_CYCLES + RESET_RELEASE_CYCLES
                self.check(cycles >= SOFT_RESET_CYCLES and (longest is None or cycles <= longest),
                           f"{where}: {domain} reset held for {cycles} cycles of its clock, want "
                           f"{SOFT_RESET_CYCLES}" + (f" to {longest}" if longest else " or more"))
                self.lines.append(f"{where}: {domain} reset of {cycles} cycles")

    # Status and link losses

    def _status_rule(self):
        for time, status in self.log.status:
            if not status >> 2 & 1:
                self.check(status >> 1 & 1, f"status {status:02x} at {time / PS_PER_US:.3f} us: "
                           "ready clear without hold_off")
        for frame in self.frames:
            sent = self.log.sent.get(frame["index"])
            if not frame.get("ready_blind") or sent is None:
                continue
            before = [status for time, status in self.log.status if time <= sent["start"]]
            self.check(bool(before) and before[-1] >> 2 & 1,
                       f"frame {frame['label']} started at {sent['start'] / PS_PER_US:.3f} us "
                       "before a status frame showed ready")

    def _predicted_losses(self):
        """End times of frames that complete four CRC failures in a row."""
        breaks = sorted(self._event_times("link_loss_start") + self._event_times("reset_start", "rx")
                        + self._event_times("reset_start", "core") + self.falls)
        run, previous_end, predicted = 0, None, []
        for frame in self.frames:
            sent = self.log.sent.get(frame["index"])
            if sent is None or sent["state"] != "end":
                continue
            if previous_end is not None and any(previous_end <= t <= sent["start"] for t in breaks):
                run = 0
            previous_end = sent["end"]
            if frame.get("truncated") or self._inside(self.noise, sent["start"]):
                run = None
            elif frame["error"] in ("header_crc", "body_crc"):
                if run is not None:
                    run += 1
                    if run == CRC_RUN_LOSS:
                        predicted.append(sent["end"])
                        run = 0
            elif frame["error"] == "":
                run = 0
        return predicted

    def _losses(self):
        predicted = self._predicted_losses()
        for end in predicted:
            self.check(any(end <= fall <= end + LOSS_SEEN_PS for fall in self.falls),
                       f"four frames in a row failed a CRC by {end / PS_PER_US:.3f} us, "
                       "and no link loss followed")
        expected = [(t - PS_PER_US, t + LOSS_SEEN_PS) for t in
                    self._event_times("link_loss_start") + self._event_times("reset_start", "rx")
                    + self._event_times("reset_start", "core") + self._event_times("raw_loss")]
        own = [(start, end + LOSS_SEEN_PS) for start, end in self.noise]
        own += [(end, end + LOSS_SEEN_PS) for end in predicted]
        own += [(t, t + LOSS_SEEN_PS) for t in self._event_times("raw_loss")]
        for fall in self.falls:
            self.check(self._inside(expected + own, fall),
                       f"link loss at {fall / PS_PER_US:.3f} us with no cause in the scenario")
            if self._inside(own, fall):
                back = self._first_status_after(fall + 1, 0, 1)
                self.check(back - fall <= RETRAIN_LIMIT_PS,
                           f"link lost at {fall / PS_PER_US:.3f} us was aligned again only "
                           f"{(back - fall) / PS_PER_US:.1f} us later")
                self.lines.append(f"retrain: aligned again {(back - fall) / PS_PER_US:.1f} us after the loss "
                                  f"at {fall / PS_PER_US:.1f} us")

    # Rate and latency

    def _rate(self):
        latencies = [r.time - self.log.sent[i]["end"] for i, r in getattr(self, "frame_results", [])]
        if latencies:
            self.lines.append(f"latency: {max(latencies) / PS_PER_US:.1f} us at most, "
                              f"{sum(latencies) / len(latencies) / PS_PER_US:.1f} us on average over "
                              f"{len(latencies)} results")
        behind = getattr(self, "gap_latencies", [])
        if behind:
            worst = max(behind, key=lambda item: item[0] - item[1])
            self.lines.append(f"behind gaps: {len(behind)} results, the closest {worst[0] / PS_PER_US:.1f} us "
                              f"against {worst[1] / PS_PER_US:.1f} us with {worst[2]} lost results ahead")
        fraction = self.meta.get("checks", {}).get("min_pacing_fraction")
        if fraction is None:
            return
        if self._event_times("unpaced"):
            self.lines.append("rate: not measured, the harness sends requests unpaced")
            return
        sent = sorted((s["start"], s["end"]) for s in self.log.sent.values() if s["state"] == "end")
        if not self.check(len(sent) >= 2, "too few frames to measure the rate"):
            return
        span = sent[-1][0] - sent[0][0]
        limit = (len(sent) - 1) * self.meta["pacing_cycles"] * 6_666.667
        rate = self.meta["payload_bytes"] * (len(sent) - 1) / (span / 1e12) / 1e6
        self.lines.append(f"rate: {len(sent)} frames in {span / PS_PER_US:.1f} us, {rate:.0f} MB/s, "
                          f"{limit / span:.3f} of the pacing limit")
        self.check(limit / span >= fraction,
                   f"frames went out at {limit / span:.3f} of the pacing limit, want {fraction} or more")

    # Results of one segment

    def _tx_reset_windows(self):
        starts = self._event_times("reset_start", "tx") + self._event_times("reset_start", "core")
        ends = self._event_times("reset_end", "tx") + self._event_times("reset_end", "core")
        windows = []
        for start in starts:
            end = min([t for t in ends if t >= start], default=self.log.done or start)
            windows.append((start - SETTLE_PS // 5, end + SETTLE_PS // 5))
        return windows

    def _dedup(self, results):
        kept, repeats = [], 0
        cut_windows = self._tx_reset_windows()
        for result in results:
            # a frame that a tx reset cuts shows a bad CRC, and the host drops it as the
            # engine sends it again whole
            if not result.fields["crc_good"] and self._inside(cut_windows, result.time):
                self.lines.append(f"dropped a result frame cut by a tx reset: {result.raw.hex()[:24]}..")
                continue
            # a frame under way as decided when the epoch moves on is sent with a bad CRC, and again as link
            if not result.fields["crc_good"] and any(fall - SETTLE_PS <= result.time <= fall + SETTLE_PS
                                                     for fall in self.epoch_falls):
                self.lines.append(f"dropped a result frame spoiled by a link loss: {result.raw.hex()[:24]}..")
                continue
            self.check(result.fields["crc_good"], f"result CRC bad: {result.raw.hex()}")
            recent = [r.raw for r in kept[-REPEAT_DEPTH:]]
            if result.raw in recent:
                allowed = any(t <= result.time for t in self.tx_resets)
                self.check(allowed, f"result repeated without a tx reset: {describe(result.fields)}")
                repeats += 1
                continue
            kept.append(result)
        return kept, repeats

    def _apply_idles(self, frame_index, done, observed, position):
        """Idle words sent as raw words before a frame, each with the lost results it announces."""
        for number, event in enumerate(self.meta["events"]):
            if number in done or event["before_frame"] > frame_index or event["op"] != "idle":
                continue
            done.add(number)
            lost, _ = self.engine.sequence(event["seq"], False)
            for expected in lost:
                position = self._expect_lost(expected, observed, position)
        return position

    def _apply_events(self, frame_index, done):
        for position, event in enumerate(self.meta["events"]):
            if position in done or event["before_frame"] > frame_index:
                continue
            done.add(position)
            if event["op"] == "store":
                self.engine.store(event["bucket"], event["words"])
            elif event["op"] == "xor":
                self.engine.inject(event["bucket"], event["word"], event["mask"])
            elif event["op"] == "check_bucket":
                self._check_bucket(event)

    def _check_bucket(self, event):
        """The SDRAM image of a bucket that has left the cache, against the model's bucket."""
        self.bucket_checks = getattr(self, "bucket_checks", 0) + 1
        dumps = [item for item in self.log.buckets if item[1] == event["bucket"]]
        seen = sum(1 for e in self.meta["events"][:self.meta["events"].index(event)]
                   if e["op"] == "check_bucket" and e["bucket"] == event["bucket"])
        label = event["label"]
        if not self.check(seen < len(dumps), f"{label}: the testbench logged no image"):
            return
        image = bk.Bucket.from_words(dumps[seen][2])
        want = self.engine.bucket(event["bucket"])
        differences = []
        for way in range(bk.WAYS):
            got_fields = bk.entry_fields(secded.decode(image.entries[way])[1])
            want_fields = bk.entry_fields(secded.decode(want.entries[way])[1])
            if image.entries[way] != want.entries[way]:
                differences.append(f"way {way} holds {describe_way(got_fields)}, want {describe_way(want_fields)}")
            if image.counts[way] != want.counts[way]:
                differences.append(f"way {way} count {image.counts[way]:#x}, want {want.counts[way]:#x}")
        if bk.order_decode(image.order) != bk.order_decode(want.order):
            differences.append(f"recency {bk.order_decode(image.order)}, want {bk.order_decode(want.order)}")
        if image.spare != want.spare:
            differences.append(f"spare bits {image.spare:#x}, want {want.spare:#x}")
        self.check(not differences, f"{label}: " + "; ".join(differences))
        if not differences:
            used = [way for way in range(bk.WAYS) if bk.entry_fields(want.entries[way])["valid"]]
            self.lines.append(f"{label}: image as the model has it, ways {used} in use")

    def _segment(self, first, last, results, final, number):
        self.engine.core_reset()
        observed, repeats = self._dedup(results)
        self.segment_results = getattr(self, "segment_results", [])
        self.segment_results.append(observed)
        position = 0
        applied = getattr(self, "_applied", set())
        self._applied = applied
        resync_pending = False
        lost_times = self._lost_times(observed)
        last_frame = None
        for index in range(first, last):
            frame = self.frames[index]
            position = self._apply_idles(index, applied, observed, position)
            self._apply_events(index, applied)
            sent = self.log.sent.get(index)
            unanswerable = (frame["error"] in ("header_crc", "reserved_type")
                            or (frame.get("cut") and not frame.get("truncated")))
            if sent is None and unanswerable:
                # the engine testbench sends no request for a frame the receiver would discard
                last_frame = frame
                continue
            if not self.check(sent is not None, f"frame {frame['label']} was never sent"):
                continue
            last_frame = frame
            options = self._options(frame, sent, index == first and number > 0)
            accepted = self._accepted(frame, sent, options, observed, position)
            if not accepted:
                continue
            lost, resync = self.engine.sequence(frame["seq"], True)
            resync_pending = resync_pending or resync

            for expected in lost:
                position = self._expect_lost(expected, observed, position)
            if position >= len(observed):
                self.check(options["may_missing"], f"no result for frame {frame['label']} "
                           f"(seq {frame['seq']})")
                continue
            result = observed[position]
            options["lost_ahead"] = sum(1 for t in lost_times if sent["end"] < t < result.time)
            may_link, options["must_link"] = self._link_rule(sent, result.time)
            options["may_link"] = options["may_link"] or may_link or options["must_link"]
            position += 1
            self._compare_frame(frame, sent, options, result, resync_pending or resync)
            resync_pending = False
        if final:
            position = self._apply_idles(last, applied, observed, position)
        if last_frame is not None and final:
            lost, _ = self.engine.sequence((last_frame["seq"] + 1) & 0xFFFFFFFF, False)
            for expected in lost:
                position = self._expect_lost(expected, observed, position)
        if final:
            self._apply_events(last, applied)
        for extra in observed[position:]:
            self.check(False, f"unexpected result {describe(extra.fields)}")
        self.lines.append(f"segment {number}: frames {first}-{last - 1}, {len(observed)} results, "
                          f"{repeats} repeats")

    @staticmethod
    def _lost_times(observed):
        """Arrival times of the lost results.

        Every lost result takes the return link for 0.37 us, so a result gets 0.37 us on top of the
        latency limit for each lost result that went out between the end of its frame and its own
        arrival. Those were queued ahead of it. A count of back-to-back results no longer serves,
        because a result with a verdict waits for the report on the one before it.
        """
        return [result.time for result in observed
                if result.fields["verdict"] == VERDICT_UNRESOLVED and result.fields["reason"] == REASON_LOST]

    def _options(self, frame, sent, first_of_segment):
        link = self._inside(self.link_windows, sent["end"]) or self._inside(self.link_windows, sent["start"])
        sdram = self._inside(self.sdram_windows, sent["end"])
        lookup = self._lookup_state(sent["end"])
        ready_before = [s for t, s in self.log.status if t <= sent["start"]]
        not_ready = not ready_before or not (ready_before[-1] >> 2 & 1)
        # a frame hit by noise or cut short by a bad-word run fails a CRC, or is lost or cut by the loss
        noisy = bool(frame.get("truncated")) or self._inside(self.noise, sent["start"]) or \
            self._inside(self.noise, sent["end"])
        return {
            "noisy": noisy,
            "may_link": link or noisy,
            "may_lost": link or noisy or frame["after_reset"],
            "may_sdram": sdram or lookup == "either",
            "must_sdram": lookup == "off",
            "may_overrun": bool(frame.get("ignore_hold_off")),
            "may_missing": not_ready or frame["after_reset"] or first_of_segment,
            "latency": not (self._inside(self.latency_exempt, sent["end"])
                            or (frame["burst"] and not self.meta["checks"].get("burst_latency"))),
        }

    def _accepted(self, frame, sent, options, observed, position):
        if frame["error"] in ("header_crc", "reserved_type"):
            return False
        if sent["state"] == "cut" and not frame.get("truncated"):
            return False
        if not (options["may_lost"] or options["may_missing"]):
            return True
        for result in observed[position:]:
            fields = result.fields
            if fields["seq"] == frame["seq"]:
                return not (fields["verdict"] == VERDICT_UNRESOLVED and fields["reason"] == REASON_LOST)
            if not (fields["verdict"] == VERDICT_UNRESOLVED and fields["reason"] == REASON_LOST):
                return False
        return False

    def _expect_lost(self, expected: Result, observed, position):
        if not self.check(position < len(observed), f"missing lost result for seq {expected.seq}"):
            return position
        self._compare(expected, observed[position], "lost result")
        return position + 1

    def _compare(self, expected: Result, result: Observed, what, fp_either=False):
        fields = result.fields
        mask = 0xFF & ~expected.dont_care
        got = (fields["seq"], fields["verdict"], fields["reason"], fields["flags"] & mask,
               fields["tenant"], fields["fingerprint"], fields["block"])
        want = (expected.seq, expected.verdict, expected.reason, expected.flags & mask,
                expected.tenant, expected.fingerprint, expected.block)
        if fp_either and not fields["flags"] & FLAG_FP_VALID:
            want = want[:3] + ((expected.flags & ~FLAG_FP_VALID) & mask, want[4], bytes(32), want[6])
        expected_fields = {"seq": want[0], "verdict": want[1], "reason": want[2], "flags": want[3],
                           "tenant": want[4], "block": want[6]}
        detail = f"got {describe(fields)}, want {describe(expected_fields)}"
        if got[5] != want[5]:
            detail += f"; fingerprint {fields['fingerprint'].hex()[:16]}.. want {want[5].hex()[:16]}.."
        return self.check(got == want, f"{what}: {detail}")

    def _compare_frame(self, frame, sent, options, result: Observed, resync):
        fields = result.fields
        fingerprint = bytes.fromhex(frame["fingerprint"])
        tenant = frame["tenant"]
        label = f"frame {frame['label']}"
        # idle words never resync, so the flag is always compared
        resync_dont_care = 0
        unresolved_reason = fields["reason"] if fields["verdict"] == VERDICT_UNRESOLVED else None
        # a result not sent whole when the epoch changed comes back link, whatever was decided
        seen = self._after_epoch_change(sent, result)
        if seen is not None:
            expected = unresolved(frame["seq"], REASON_LINK, tenant, fingerprint, resync=resync)
            self._compare(expected, result, f"{label} (link, its result came {(result.time - seen) / PS_PER_US:.1f} us "
                          f"after the loss seen at {seen / PS_PER_US:.1f} us)", fp_either=True)
            return
        if options.get("must_link") and unresolved_reason != REASON_LINK:
            self.check(False, f"{label}: {describe(fields)} arrived after the link loss, want unresolved/link")
            return
        if options["noisy"] and unresolved_reason == REASON_CRC:
            expected = unresolved(frame["seq"], REASON_CRC, tenant, resync=resync)
            self._compare(expected, result, label + " (noise, payload CRC)")
            return
        if options["may_overrun"] and unresolved_reason == REASON_OVERRUN:
            expected = unresolved(frame["seq"], REASON_OVERRUN, tenant, resync=resync)
            expected.dont_care |= resync_dont_care
            self._compare(expected, result, label + " (overrun)")
            return
        if options["may_link"] and unresolved_reason == REASON_LINK:
            expected = unresolved(frame["seq"], REASON_LINK, tenant, fingerprint, resync=resync)
            expected.dont_care |= resync_dont_care
            self._compare(expected, result, label + " (link)", fp_either=True)
            return
        if frame["error"] == "body_crc":
            expected = unresolved(frame["seq"], REASON_CRC, tenant, resync=resync)
            expected.dont_care |= resync_dont_care
            self._compare(expected, result, label + " (payload CRC)")
            return
        if options["must_sdram"] or (options["may_sdram"] and unresolved_reason == REASON_SDRAM):
            expected = unresolved(frame["seq"], REASON_SDRAM, tenant, fingerprint, resync=resync)
            expected.dont_care |= resync_dont_care
            self._compare(expected, result, label + " (sdram)", fp_either=True)
            return
        if frame["kind"] == "write":
            expected = self.engine.write(frame["seq"], fingerprint, frame["block"], tenant, resync)
        else:
            expected = self.engine.release(frame["seq"], fingerprint, frame["block"], tenant, resync)
        expected.dont_care |= resync_dont_care
        self._compare(expected, result, label)
        self.frame_results = getattr(self, "frame_results", []) + [(frame["index"], result)]
        if options["latency"] and frame["error"] == "":
            latency = result.time - sent["end"]
            lost_ahead = options.get("lost_ahead", 0)
            limit = LATENCY_LIMIT_PS + lost_ahead * LOST_RESULT_PS
            if lost_ahead:
                self.gap_latencies = getattr(self, "gap_latencies", []) + [(latency, limit, lost_ahead)]
            self.check(latency <= limit,
                       f"{label}: result {latency / PS_PER_US:.1f} us after the last word, limit "
                       f"{limit / PS_PER_US:.1f} us with {lost_ahead} lost results ahead")

    # Registers

    def _spi(self):
        marks = {}
        for time, address, value, expect in self.log.spi:
            where = f"SPI read {address:#04x} at {time / PS_PER_US:.1f} us"
            if expect == "-":
                continue
            if expect.startswith("@") and "+" not in expect:
                marks[expect[1:]] = value
            elif expect.startswith("@"):
                name, delta = expect[1:].split("+")
                if self.check(name in marks, f"{where}: no earlier read named {name}"):
                    change = (value - marks[name]) & 0xFFFFFFFF
                    self.check(change == int(delta), f"{where}: {value:#x} is {change} on from read "
                               f"{name}, want {int(delta)}")
            else:
                self.check(value == int(expect, 16), f"{where}: {value:#010x}, want {int(expect, 16):#010x}")
        final = {}
        for time, event, args in self.log.events:
            if event == "counters":
                final = {int(a.split("=")[0], 16): int(a.split("=")[1], 16) for a in args}
        if not self.check(bool(final), "counter registers were not read at the end"):
            return
        observed = self.segment_results[-1] if self.segment_results else []
        links = sum(1 for r in observed if r.fields["verdict"] == VERDICT_UNRESOLVED
                    and r.fields["reason"] == REASON_LINK)
        # the engine testbench reports only the counters its unit drives
        for address, (name, predicate) in COUNTERS.items():
            if address not in final:
                continue
            count = sum(1 for r in observed if predicate(r.fields))
            # a payload CRC error is counted when the frame ends, and a link loss just after can
            # still turn its result into link
            spare = links if address == 0x17 else 0
            self.check(count <= final.get(address) <= count + spare,
                       f"counter {address:#04x} ({name}) reads {final.get(address)}, {count} results"
                       + (f" and {spare} link results" if spare else ""))
        if 0x22 in final:
            # a fill has one owner, which a failed fill answers unresolved (sdram) unless a link
            # loss turns it into link
            sdram = sum(1 for r in observed if r.fields["verdict"] == VERDICT_UNRESOLVED
                        and r.fields["reason"] == REASON_SDRAM)
            self.check(final[0x22] <= sdram + links,
                       f"counter 0x22 (SDRAM fill failures) reads {final[0x22]}, {sdram} results "
                       f"unresolved (sdram) and {links} link results")
        if 0x16 not in final:
            return
        header_errors = sum(1 for f in self.frames[self._last_segment_first():]
                            if f["error"] in ("header_crc", "reserved_type")
                            and self.log.sent.get(f["index"], {}).get("state") == "end")
        noisy = sum(1 for f in self.frames[self._last_segment_first():]
                    if f["index"] in self.log.sent and (self._inside(self.noise, self.log.sent[f["index"]]["start"])
                                                         or f.get("truncated")))
        self.check(header_errors <= final.get(0x16) <= header_errors + noisy,
                   f"counter 0x16 (header errors) reads {final.get(0x16)}, {header_errors} sent"
                   + (f" and {noisy} hit by noise" if noisy else ""))

    def _last_segment_first(self):
        resets = [event["before_frame"] for event in self.meta["events"]
                  if event["op"] == "reset" and event["domain"] == "core"]
        return resets[-1] if resets else 0

    def report(self):
        for line in self.lines:
            print(line)
        for text in self.failed:
            print(f"FAIL {text}")
        print(f"{self.passed} passed, {len(self.failed)} failed")
        return not self.failed


def check(out_dir):
    out = Path(out_dir)
    meta = json.loads((out / "frames.json").read_text())
    log_path = out / "tb.log"
    if not log_path.exists():
        print(f"FAIL no testbench log at {log_path}")
        print("0 passed, 1 failed")
        return False
    return Checker(meta, Log(log_path)).run().report()
