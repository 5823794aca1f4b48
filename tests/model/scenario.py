"""Scenario files: frames and events in, testbench stimulus and frame records out."""

import json
import random
from pathlib import Path

import yaml

from . import bucket as bk
from .engine import Engine
from .crc import idle_check
from .frames import (START_WORD, TRAIN_FILL, TRAIN_MARKER, bucket_of, digest, idle_word,
                     release_frame, write_frame)

DOMAINS = ("rx", "tx", "sdram", "core")
ACCESSES = ("none", "frame", "spi")
ERRORS = ("", "header_crc", "body_crc", "reserved_type")
SEARCH_LIMIT = 1 << 24
ID_VALUES = {"A": 0x4D440A01, "B": 0x4D440B01}
# A full frame at line rate (688 receive cycles, 413 core cycles) is the engine's budget per lookup,
# whatever the chunk size
LOOKUP_FLOOR_CYCLES = 688


class ScenarioError(Exception):
    pass


def pacing_cycles(payload_bytes: int) -> int:
    """Receive cycles between frame starts at 600 MB/s, scaled by hash blocks for short frames."""
    return -(-1024 * (payload_bytes // 64 + 1) // 65)


class Builder:
    def __init__(self, spec: dict, variant: str, payload_bytes: int):
        self.spec = spec
        self.variant = variant
        self.payload_bytes = int(spec.get("payload_bytes", payload_bytes))
        if self.payload_bytes % 64 or self.payload_bytes <= 0:
            raise ScenarioError("payload_bytes must be a positive multiple of 64")
        self.rng = random.Random(spec.get("seed", 1))
        self.frames = []
        self.labels = {}
        self.commands = []
        self.next_seq = int(spec.get("first_seq", 1000)) & 0xFFFFFFFF
        self.block_base = 0x0000_4000_0000
        self.engine = Engine()
        self.touched = set()
        # the bucket each cache set took last, and the buckets that left their set since a drain
        self.holder = {}
        self.displaced = set()
        self.pending_cut = None
        self.events = []
        self.defined = {}

    # Payloads

    def _lookup(self, label):
        if label in self.defined:
            return self.defined[label]
        if label not in self.labels:
            raise ScenarioError(f"unknown frame label {label!r}")
        return self.frames[self.labels[label]]

    def _define(self, options):
        label = options["label"]
        if label in self.labels or label in self.defined:
            raise ScenarioError(f"label {label!r} used twice")
        payload = self._payload(options)
        self.defined[label] = {"payload": payload, "fingerprint_bytes": digest(payload, self.variant),
                               "block": int(options.get("block", 0))}

    def _random_payload(self):
        return self.rng.randbytes(self.payload_bytes)

    def _search(self, predicate, avoid=()):
        prefix = self._random_payload()[:-8]
        for counter in range(SEARCH_LIMIT):
            payload = prefix + counter.to_bytes(8, "big")
            fingerprint = digest(payload, self.variant)
            if predicate(fingerprint) and fingerprint not in avoid:
                return payload
        raise ScenarioError("payload search gave up")

    def _payload(self, options):
        used = {frame["fingerprint_bytes"] for frame in self.frames if frame["kind"] == "write"}
        used |= {item["fingerprint_bytes"] for item in self.defined.values()}
        if "same_as" in options:
            return self._lookup(options["same_as"])["payload"]
        if "bucket_of" in options:
            target = bucket_of(self._lookup(options["bucket_of"])["fingerprint_bytes"])
            return self._search(lambda fp: bucket_of(fp) == target, used)
        if "set_of" in options:
            other = bucket_of(self._lookup(options["set_of"])["fingerprint_bytes"])
            return self._search(lambda fp: bucket_of(fp) & 0x1FF == other & 0x1FF
                                and bucket_of(fp) != other, used)
        if "bucket" in options:
            target = int(options["bucket"]) & 0x3FFFF
            return self._search(lambda fp: bucket_of(fp) == target, used)
        if "payload_seed" in options:
            return random.Random(options["payload_seed"]).randbytes(self.payload_bytes)
        pattern = options.get("payload", "random")
        if pattern == "random":
            return self._random_payload()
        if pattern == "zero":
            return bytes(self.payload_bytes)
        if pattern == "ones":
            return bytes([0xFF]) * self.payload_bytes
        if pattern == "counter":
            return bytes(n & 0xFF for n in range(self.payload_bytes))
        raise ScenarioError(f"unknown payload {pattern!r}")

    # Frames

    def _frame(self, kind, options, burst, ignore_hold_off=False, ready_blind=False):
        index = len(self.frames)
        label = options.get("label", f"f{index}")
        if label in self.labels or label in self.defined:
            raise ScenarioError(f"label {label!r} used twice")
        error = options.get("error", "")
        if error not in ERRORS:
            raise ScenarioError(f"unknown error {error!r}")
        self.next_seq = (self.next_seq + int(options.get("skip", 0))) & 0xFFFFFFFF
        if "seq" in options:
            self.next_seq = int(options["seq"]) & 0xFFFFFFFF
        seq = self.next_seq
        tenant = int(options.get("tenant", 0))
        if kind == "write":
            payload = self._payload(options)
            fingerprint = digest(payload, self.variant)
            block = int(options.get("block", self.block_base + index))
            words = write_frame(seq, block, tenant, payload, error)
        else:
            source = self._lookup(options["of"]) if "of" in options else None
            if "fingerprint" in options:
                fingerprint = bytes.fromhex(options["fingerprint"])
            elif source is not None:
                fingerprint = source["fingerprint_bytes"]
            else:
                raise ScenarioError("a release needs 'of' or 'fingerprint'")
            block = int(options.get("block", source["block"] if source else 0))
            payload = b""
            words = release_frame(seq, block, tenant, fingerprint, error)
        self._look_up(bucket_of(fingerprint))
        cut = self.pending_cut
        self.pending_cut = None
        truncated = "truncate" in options
        if truncated:
            if cut:
                raise ScenarioError("a frame is either cut by a link loss or truncated")
            cut = (int(options["truncate"]), 0)
            if not 5 < cut[0] < len(words):
                raise ScenarioError("truncate must leave the header and part of the body")
        frame = {
            "index": index, "label": label, "kind": kind, "seq": seq, "block": block,
            "tenant": tenant, "error": error, "burst": burst, "ignore_hold_off": ignore_hold_off,
            "fingerprint": fingerprint.hex(), "fingerprint_bytes": fingerprint,
            "payload": payload, "words": words, "cut": cut,
            "after_reset": options.get("_after_reset", False),
            "announced": bool(options.get("announce", True)),
            "truncated": truncated, "ready_blind": ready_blind,
        }
        self.frames.append(frame)
        self.labels[label] = index
        self.next_seq = (seq + 1) & 0xFFFFFFFF
        flags = ((1 if burst else 0) | (2 if frame["after_reset"] else 0) | (4 if ignore_hold_off else 0)
                 | (8 if ready_blind else 0))
        cut_word, loss_ns = cut if cut else (0, 0)
        if frame["announced"]:
            self.commands.append(f"next {seq}")
        self.commands.append(f"frame {index} {seq} {len(words)} {flags} {cut_word} {loss_ns}")
        self.commands.extend(f"{word:012x}" for word in words)
        self.commands.append(f"next {self.next_seq}")

    def _frames(self, kind, options):
        options = dict(options or {})
        count = int(options.pop("count", 1))
        burst = bool(options.pop("burst", False))
        ignore = bool(options.pop("ignore_hold_off", False))
        obey = options.pop("obey", "all")
        if obey not in ("all", "hold_off"):
            raise ScenarioError(f"unknown obey {obey!r}")
        blind = obey == "hold_off"
        if count > 1 and "label" in options:
            base = options.pop("label")
            for n in range(count):
                self._frame(kind, dict(options, label=f"{base}{n}"), burst, ignore, blind)
        else:
            for _ in range(count):
                self._frame(kind, options, burst, ignore, blind)

    # Index images

    def _look_up(self, index):
        self.touched.add(index)
        self.displaced.discard(index)
        previous = self.holder.get(index & 0x1FF)
        if previous is not None and previous != index:
            self.displaced.add(previous)
        self.holder[index & 0x1FF] = index

    def _drained(self):
        # A bucket that another bucket of its set has displaced was written back before that
        # lookup's result, so after a drain the SDRAM copy is the whole truth again. This holds
        # only where the displacing frame was looked up, not answered unresolved.
        self.touched -= self.displaced
        self.displaced = set()

    def _check_bucket(self, options):
        index = self._bucket_target(options)
        if index in self.touched:
            raise ScenarioError(f"bucket {index:#x} may still be in the cache: look up another bucket "
                                "of its set and drain before checking it")
        self.commands.append(f"sdram_dump {index}")
        self.events.append({"before_frame": len(self.frames), "op": "check_bucket", "bucket": index,
                            "label": options.get("label", f"bucket {index:#x}")})

    def _seed_fingerprint(self, seed):
        return digest(random.Random(seed).randbytes(self.payload_bytes), self.variant)

    def _bucket_target(self, options):
        if "bucket_of" in options:
            return bucket_of(self._lookup(options["bucket_of"])["fingerprint_bytes"])
        if "bucket_of_seed" in options:
            return bucket_of(self._seed_fingerprint(options["bucket_of_seed"]))
        if "bucket" in options:
            return int(options["bucket"]) & 0x3FFFF
        for spec in options.get("ways", []):
            if spec and "payload_seed" in spec:
                return bucket_of(self._seed_fingerprint(spec["payload_seed"]))
            if spec and "payload" in spec:
                return bucket_of(self._lookup(spec["payload"])["fingerprint_bytes"])
        raise ScenarioError("no bucket named")

    def _write_image(self, index, words):
        if index in self.touched:
            raise ScenarioError(f"bucket {index:#x} is changed after a frame has looked it up")
        for word, value in enumerate(words):
            self.commands.append(f"sdram_write {index} {word} {value:08x}")
        self.events.append({"before_frame": len(self.frames), "op": "store", "bucket": index,
                            "words": list(words)})

    def _preload(self, options):
        index = self._bucket_target(options)
        image = bk.Bucket()
        order = []
        for way, spec in enumerate(options.get("ways", [])):
            if spec is None:
                continue
            if "payload" in spec:
                fingerprint = int.from_bytes(self._lookup(spec["payload"])["fingerprint_bytes"], "big")
            elif "fingerprint_of" in spec:
                fingerprint = int.from_bytes(self._lookup(spec["fingerprint_of"])["fingerprint_bytes"],
                                             "big")
            elif "payload_seed" in spec:
                fingerprint = int.from_bytes(self._seed_fingerprint(spec["payload_seed"]), "big")
            else:
                fingerprint = (self.rng.getrandbits(238) << 18) | index
            if fingerprint & 0x3FFFF != index:
                raise ScenarioError("a preloaded way must belong to its bucket")
            image.entries[way] = bk.make_entry(fingerprint, int(spec.get("block", 0x7000 + way)))
            image.counts[way] = bk.count_encode(int(spec.get("count", 1)))
            order.append(way)
        if "order" in options:
            order = list(options["order"])
        image.order = bk.order_encode(order + [w for w in range(8) if w not in order])
        words = image.to_words()
        self._write_image(index, words)
        self.engine.store(index, words)

    def _garbage(self):
        """A word that is neither a valid idle word, a start word nor a training word."""
        while True:
            word = self.rng.getrandbits(48)
            if word in (START_WORD, TRAIN_MARKER, TRAIN_FILL) or word & 0xFFFF == idle_check(word >> 16):
                continue
            return word

    def _raw(self, options):
        items = options.get("words") or [{key: value for key, value in options.items() if key != "loss"}]
        words = []
        for item in items:
            if "garbage" in item:
                words.extend(self._garbage() for _ in range(int(item["garbage"])))
            elif "body_rest" in item:
                last = self.frames[-1] if self.frames else None
                if last is None or not last["truncated"]:
                    raise ScenarioError("body_rest follows a truncated frame")
                words.extend(self._garbage() for _ in range(len(last["words"]) - last["cut"][0]))
            elif "idle_offset" in item:
                first_offset = int(item["idle_offset"])
                last_offset = int(item.get("through", first_offset))
                if last_offset < first_offset:
                    raise ScenarioError("through must not be below idle_offset")
                for offset in range(first_offset, last_offset + 1):
                    number = (self.next_seq + offset) & 0xFFFFFFFF
                    words.extend([idle_word(number)] * int(item.get("count", 1)))
                    # the checker moves its expected number with these, unless the words take the link down
                    if not options.get("loss"):
                        self.events.append({"before_frame": len(self.frames), "op": "idle", "seq": number})
            else:
                raise ScenarioError(f"unknown raw words {item!r}")
        self.commands.append(f"raw {len(words)} {int(bool(options.get('loss', False)))}")
        self.commands.extend(f"{word:012x}" for word in words)

    def _inject(self, options):
        index = self._bucket_target(options)
        # behind the cache: only the SDRAM copy changes, as a bank RAM upset would leave it
        if options.get("behind_cache"):
            if index not in self.touched:
                raise ScenarioError("behind_cache needs a bucket that a frame has looked up")
            self._inject_sdram_only(index, options)
            return
        words = self.engine.bucket(index).to_words()
        masks = self._masks(options)
        if index in self.touched:
            raise ScenarioError(f"bucket {index:#x} is changed after a frame has looked it up")
        for word, mask in sorted(masks.items()):
            self.commands.append(f"sdram_xor {index} {word} {mask:08x}")
            self.engine.inject(index, word, mask)
            self.events.append({"before_frame": len(self.frames), "op": "xor", "bucket": index,
                                "word": word, "mask": mask})
            words[word] ^= mask

    @staticmethod
    def _masks(options):
        way = int(options.get("way", 0))
        masks = {}
        for bit in options.get("entry_bits", []):
            word, offset = bk.entry_bit_location(way, int(bit))
            masks[word] = masks.get(word, 0) ^ (1 << offset)
        for bit in options.get("count_bits", []):
            word, offset = bk.count_bit_location(way, int(bit))
            masks[word] = masks.get(word, 0) ^ (1 << offset)
        return masks

    def _inject_sdram_only(self, index, options):
        for word, mask in sorted(self._masks(options).items()):
            self.commands.append(f"sdram_xor {index} {word} {mask:08x}")

    # Steps

    def build(self):
        link = self.spec.get("link", {}) or {}
        skews = link.get("skew_ps") or [self.rng.randrange(0, 1500) for _ in range(12)]
        word_skews = link.get("word_skew") or [self.rng.randrange(0, 3) for _ in range(12)]
        pacing = int(round(pacing_cycles(self.payload_bytes) * float(link.get("pacing", 1.0))))
        if link.get("lookup_floor"):
            pacing = max(pacing, LOOKUP_FLOOR_CYCLES)
        self.pacing = pacing
        reaction_ns = int(10000 * self.payload_bytes / 4096)
        self.commands.append(f"pace {self.payload_bytes} {pacing} {reaction_ns}")
        for pair in range(12):
            self.commands.append(f"skew {pair} {int(skews[pair])} {int(word_skews[pair])}")
        self.commands.append(f"drift {int(link.get('drift_ppm', 150))} {int(link.get('drift_period_us', 40))}")
        self.commands.append(f"next {self.next_seq}")
        for step in self.spec.get("steps", []):
            if not isinstance(step, dict) or len(step) != 1:
                raise ScenarioError(f"a step is a one-key mapping: {step!r}")
            (name, options), = step.items()
            options = options or {}
            self._step(name, options)
        self.commands.append("end")

    def _step(self, name, options):
        if name in ("write", "release"):
            self._frames(name, options)
        elif name == "define":
            self._define(options)
        elif name == "pause":
            self.commands.append(f"idle {int(float(options['us']) * 1000)}")
        elif name == "drain":
            self.commands.append(f"drain {int(float(options.get('us', 20)) * 1000)}")
            self._drained()
        elif name == "check_bucket":
            self._check_bucket(options)
        elif name == "raw":
            self._raw(options)
        elif name == "noise":
            self.commands.append(f"noise {int(options.get('pair', 11))} {int(options.get('every', 20))}")
        elif name == "stall":
            domain = options["domain"]
            if domain not in ("sdram", "tx"):
                raise ScenarioError("a stall stops the sdram or tx clock")
            self.commands.append(f"stall {domain} {int(float(options['us']) * 1000)}")
        elif name == "link_loss":
            loss_ns = int(float(options.get("us", 20)) * 1000)
            count = int(options.get("count", 1))
            if "at_word" in options:
                if count != 1:
                    raise ScenarioError("a link loss that cuts a frame is not repeated")
                self.pending_cut = (int(options["at_word"]), loss_ns)
                return
            if count < 1 or (count > 1 and "running_us" not in options):
                raise ScenarioError("a repeated link loss needs a count of one or more and running_us")
            running_ns = int(float(options.get("running_us", 0)) * 1000)
            for _ in range(count):
                self.commands.append(f"link_loss {loss_ns}")
                if running_ns:
                    self.commands.append(f"idle {running_ns}")
        elif name == "soft_reset":
            domains = options.get("domains", [options.get("domain")])
            access = options.get("access", "none")
            if not domains or any(domain not in DOMAINS for domain in domains) or access not in ACCESSES \
                    or len(set(domains)) != len(domains) or (len(domains) > 1 and access != "none"):
                raise ScenarioError(f"bad soft_reset {options!r}")
            if "domains" in options:
                bits = sum(1 << DOMAINS.index(domain) for domain in domains)
                self.commands.append(f"reset_bits {bits}")
            else:
                self.commands.append(f"reset {domains[0]} {access}")
            for domain in domains:
                self.events.append({"before_frame": len(self.frames), "op": "reset", "domain": domain})
            if "core" in domains:
                self.engine.core_reset()
                self.touched = set()
                self.holder = {}
                self.displaced = set()
            if access == "frame":
                self._frames("write", dict(options.get("frame", {}), _after_reset=True))
        elif name == "await_result":
            seq = (self._lookup(options["of"])["seq"] + int(options.get("offset", 0))) & 0xFFFFFFFF
            self.commands.append(f"await {seq} {int(float(options.get('us', 1000)) * 1000)}")
        elif name == "preload":
            self._preload(options)
        elif name == "inject":
            self._inject(options)
        elif name == "spi_write":
            self.commands.append(f"spi_write {int(options['addr'])} {int(options['data']):08x}")
            self.events.append({"before_frame": len(self.frames), "op": "spi_write",
                                "addr": int(options["addr"]), "data": int(options["data"])})
        elif name == "spi_read":
            expect = options.get("expect")
            if "label" in options:
                self.commands.append(f"spi_read {int(options['addr'])} @{options['label']}")
                return
            if "since" in options:
                self.commands.append(f"spi_read {int(options['addr'])} @{options['since']}+{int(options['change'])}")
                return
            if expect == "id":
                expect = ID_VALUES[self.variant]
            elif expect == "next_seq":
                expect = self.next_seq
            expect_text = f"{int(expect):08x}" if expect is not None else "-"
            self.commands.append(f"spi_read {int(options['addr'])} {expect_text}")
        else:
            raise ScenarioError(f"unknown step {name!r}")

    def records(self):
        keep = ("index", "label", "kind", "seq", "block", "tenant", "error", "burst", "ignore_hold_off",
                "fingerprint", "cut", "after_reset", "announced", "truncated", "ready_blind")
        return [{key: frame[key] for key in keep} for frame in self.frames]


def load(path):
    with open(path) as handle:
        spec = yaml.safe_load(handle)
    if not isinstance(spec, dict):
        raise ScenarioError(f"{path}: not a mapping")
    return spec


def build(case_path, out_dir, variant="A", payload_bytes=256):
    spec = load(case_path)
    builder = Builder(spec, variant, payload_bytes)
    builder.build()
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    (out / "stimulus.txt").write_text("\n".join(builder.commands) + "\n")
    meta = {
        "case": Path(case_path).stem, "variant": variant,
        "payload_bytes": builder.payload_bytes, "frames": builder.records(),
        "events": builder.events,
        "checks": spec.get("checks", {}) or {},
        "pacing_cycles": builder.pacing,
    }
    (out / "frames.json").write_text(json.dumps(meta, indent=1))
    return builder
