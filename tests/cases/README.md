# Test scenarios

Each YAML file here is one scenario for the top-level testbench. The reference model (`python3 -m tests.model build CASE OUT`) turns it into the testbench's stimulus (`stimulus.txt`) and a record of every frame (`frames.json`). After the run, `python3 -m tests.model check OUT` replays the frames through the sequential engine and compares every result the testbench decoded. Payloads and fingerprints are computed for the variant being run, so one file serves both images.

## Top-level keys

| Key | Meaning |
|---|---|
| `description` | one or two sentences on what the scenario exercises |
| `covers` | design-review findings and spec items it covers, for example `[R4, S2]` |
| `tier` | `ci` (default) runs in the short CI run, `full` only in the full-length runs |
| `seed` | seed of random payloads, blocks and pair skews (default 1) |
| `first_seq` | sequence number of the first frame (default 1000) |
| `payload_bytes` | fixes the chunk size; the case is then only run on a build with that `PAYLOAD_BYTES` |
| `link` | controller settings, below |
| `checks` | extra checks of the run: `min_pacing_fraction` is the least share of the pacing limit at which the frames must have gone out, `burst_latency: true` holds frames sent with `burst` to the latency limit too, `digest_backlog: {lanes: N, lane: L}` wants the first grant on the digest link with N lanes holding a digest to go to lane L, and `request_held: {of: LABEL, losses: N}` wants the engine to take the frame's request only after exactly N link losses have started since its last word and the link is aligned again after the last of them |
| `steps` | list of steps, each a one-key mapping, run in order |

`link` takes `skew_ps` (twelve per-pair delays, default random below 1.5 ns), `word_skew` (twelve whole-word delays, 0 to 7, default random 0 to 2), `drift_ppm` (peak wander of the controller clock, default 150), `drift_period_us` (default 40), `pacing` (factor on the frame spacing, default 1.0) and `lookup_floor`. With `lookup_floor: true` frames are never paced closer than 688 receive cycles, the line-rate time of a full frame and 413 core cycles, which is the engine's budget per lookup whatever the chunk size. The hash lanes' scaling alone paces 256-byte frames 79 cycles apart, 47 core cycles, which asks the engine for about nine times the lookups per second of full-length traffic.

The frame spacing at `pacing: 1.0` is the controller's limit of one frame start per 1,024 receive cycles for 4 KiB chunks. Short chunks are scaled by the number of hash blocks, `ceil(1024 * (PAYLOAD_BYTES/64 + 1) / 65)` cycles (79 cycles for 256 bytes), because the padding block costs a short chunk relatively more lane time. The controller stops starting frames while `hold_off` is set, after a reaction time of 10 us scaled by `PAYLOAD_BYTES / 4096`.

## Steps

| Step | Options | Effect |
|---|---|---|
| `write` | payload, `count`, `label`, `block`, `tenant`, `error`, `skip`, `seq`, `announce`, `burst`, `ignore_hold_off`, `obey`, `truncate` | sends write frames |
| `release` | `of` or `fingerprint`, `block`, `label`, `tenant`, `error`, `skip`, `seq` | sends a release frame for a frame's or a defined payload's fingerprint, with its block unless `block` is given |
| `define` | `label` and a payload | makes a named payload without sending it |
| `pause` | `us` | idle words for that long |
| `drain` | `us` (default 20) | waits until no result has arrived for that long |
| `stall` | `domain` (`sdram` or `tx`), `us` | stops that PLL's output clocks for that long, while the scenario goes on |
| `link_loss` | `us`, `at_word`, `count`, `running_us` | stops the forwarded clock and data for `us`; with `at_word`, the next frame is cut after that many words; with `count`, the clock stops that many times, each stop followed by `running_us` of idle words |
| `raw` | `words`, or one item of it, and `loss` | sends link words between frames, ahead of idle and training words |
| `await_result` | `of` (a frame label), `offset`, `us` (default 1,000) | waits until the host has received the result of the frame's sequence number plus `offset`, so that the next step meets results queued on the return link |
| `noise` | `pair` (default 11), `every` (default 20) | flips the first bit of that pair in every n-th word from the next aligned status until a status shows `aligned` clear |
| `soft_reset` | `domain` (`rx`, `tx`, `sdram`, `core`), `access` (`none`, `frame`, `spi`), `frame` | writes `SOFT_RESET`, waits for the domain's reset to rise and fall, and makes the access in the first cycle of that domain's clock after it ends |
| `soft_reset` | `domains` (a list) | writes the bits of all the listed domains to `SOFT_RESET` at once, without an access |
| `preload` | `ways`, `order`, a bucket | writes a bucket image into the SDRAM model once the index clear is done |
| `inject` | a bucket, `way`, `entry_bits`, `count_bits`, `behind_cache` | flips bits of the bucket image in the SDRAM model |
| `check_bucket` | a bucket, `label` | reads the bucket's image out of the SDRAM models, which the checker compares with the model's bucket at that point |
| `spi_write` | `addr`, `data` | register write |
| `spi_read` | `addr`, `expect`, `label`, `since`, `change` | register read, compared when `expect` is given (a number, `id` or `next_seq`); `label` names the value, and `since: LABEL` with `change: N` wants it N more than the named read, modulo 2^32 |

A payload is one of: `payload: random` (the default), `zero`, `ones` or `counter`, `payload_seed: N`, `same_as: LABEL`, `bucket_of: LABEL` (another payload whose fingerprint falls in the same bucket), `set_of: LABEL` (same cache set, other bucket) or `bucket: N`. Frames are labelled `f0`, `f1` and so on unless `label` is given; with `count`, a label gets the frame's number appended. `error` is `header_crc`, `body_crc` or `reserved_type`. `skip: N` leaves out N sequence numbers before the frame, and `seq` sets the number outright. With `announce: false` the idle words before the frame keep naming the number expected before it, so the frame itself causes its gap or resync. `burst: true` sends the frames back to back, ignoring the spacing, and `ignore_hold_off: true` also ignores `hold_off`. With `obey: hold_off` the controller reads only `aligned` and `hold_off`, obeys `hold_off` at once and does not wait for `ready`, and the checker fails the frame if it started before a status frame showed `ready`. `truncate: N` sends the first N words of the frame and leaves the clock running, so the words that follow (usually a `raw` step) become the rest of its body.

An item of `raw` is `garbage: N` (N words that are neither a valid idle word, the start word nor a training word), `body_rest: true` (such words for the rest of the truncated frame just sent), or `idle_offset: D` with `count` (valid idle words naming the expected number plus D, modulo 2^32; the expected number is the one after the last frame). With `through: E`, `count` words name each number from D to E in turn. The checker moves its expected number with the idle words of a `raw` step without `loss`, so the numbers they skip must come back `lost` ahead of the next frame's result. `loss: true` says that the words take the link down, which the checker then accepts as the cause of the loss.

`check_bucket` shows which way a lookup wrote, what a count became and what a victim copy took, which the results alone do not. It can only name a bucket that has left the cache: another bucket of the same set must have been looked up since, and a `drain` must follow, because the write-back of the victim goes ahead of that lookup's fill. The builder refuses the scenario otherwise. The same holds for `preload` and `inject` on a bucket that frames have looked up before. This rests on the frames in between being looked up, not answered unresolved. Entries, counts, the spare bits and the recency order (as a permutation) must match exactly, so a bucket with a corrected way is not checked this way.

`behind_cache: true` changes only the SDRAM copy of a bucket that a frame has already looked up, and not the model's index, to stand for an upset of the cache RAM that the SDRAM copy does not share. It is only sound where the engine must write the cached set back over it before the bucket is read again.

A bucket is named by `bucket_of: LABEL`, `bucket_of_seed: N`, `bucket: N`, or for `preload` by its first way. A way in `ways` is `null` (left empty) or a mapping with `payload: LABEL`, `payload_seed: N` or nothing (a random fingerprint in the bucket), and `block` and `count`. Ways are given in way order, and the recency order defaults to the listed ways in that order, most recent first. A bucket can only be preloaded or injected before any frame has looked it up since the last core reset, because the cache may hold it. The builder refuses the scenario otherwise.

## Outcomes left to timing

The checker follows the specification where it leaves the outcome to timing. A frame sent from 150 us before a link loss or an rx reset until the receiver is aligned again may be answered unresolved (`link`) or reported `lost`, and so may a frame sent before the link is aligned again whose result arrives after the loss began. A result that arrives after the status frame first showing a loss (not one of a core reset) must be unresolved (`link`) if its frame ended more than 30 us before that status frame. A frame sent from 150 us before an sdram reset until `sdram_ready` is back, and a write frame sent in the 150 us before a change of `lookup_enable`, may be unresolved (`sdram`). A frame sent with `ignore_hold_off` may be unresolved (`overrun`). A frame sent while the engine is not ready after a core reset may get no result, and a result may be sent twice after a tx reset. A frame sent while `noise` is on, and a truncated frame, may be unresolved (`crc` with `fp_valid` clear, or `link`) or reported `lost`. Every other result must match the sequential engine exactly. Whether a corrected way is rewritten as corrected or as it was read is left to the engine, so the checker compares `ecc_corrected` only on the first lookup of a bucket after a fault is injected. Every lookup clears the uncorrectable ways it finds, so `ecc_dropped` is always compared. Idle words never resync, so the `resync` flag is always compared.

A result that was not sent whole when the link epoch changed must be unresolved (`link`), whatever the engine had decided, and it changes nothing in the model's index, while gap results keep reason `lost`. How the checker places the change at the pins is given in *Verification*, "Link loss and results in flight".

Beyond the results, the checker holds every run to these rules. A status frame with `ready` clear must have `hold_off` set. Four frames in a row that fail their header or payload CRC (a reserved type with a good header leaves the count alone, and a good frame starts it again) must be followed by a status frame with `aligned` clear within 30 us. Every such loss must have a cause in the scenario (a `link_loss`, an rx or core reset, `noise`, a `raw` step with `loss`, or the four failures), and a loss of the link's own making must be aligned again within 1 ms. Every domain whose bit a `SOFT_RESET` write sets must have its reset rise within 2 us of the write and stay high for 512 to 520 cycles of its own clock (`SOFT_RESET_CYCLES` and the release). An rx reset written with the core reset only has the lower limit, because the core reset holds rx in reset for its own length. The counters of verdicts, error reasons, header errors, ECC events, count parity errors, replacements and resyncs must match the results of the last core reset's segment. The SDRAM fill failure counter may not exceed the segment's results unresolved (`sdram`) and `link`, because each fill has one owner and a failed fill answers it unresolved (`sdram`) unless a link loss turns it into `link`; it is checked exactly only where a scenario reads it with `since` and `change`.

## Names

Scenarios named `rNN_*` cover the design-review finding of the same number, and `sN_*` the second-review cases (S1 `fp_valid`, S2 release frames, S3 crossing FIFOs across a reset of one side, S4 uncorrectable and count-parity ways, S5 a gap at the end of a burst). `vN_*` the third review's findings (V1 an uncorrectable way in a clean cached set, V3 releases at the pacing limit, V4 the latency behind a sequence gap, V5 `hold_off` while not ready, V6 a link that fails every CRC without a dead word run, V7 idle words out of range). `wN_*` cover the review of the revision for wire demand (W1 a younger read overtaking an older write in the bank chain, W2 digests granted in sequence order, W3 the port rules in each reset, W5 a group of eight at line rate), `w6_link_loss_decided` a decided result still queued for the return link when the link is lost, and `w7_link_loss_wrap_in_front` a request held in front of the engine through 256 link losses. `engine_cex_*` files replay counterexamples of the engine protocol model. Other files are named by what they exercise.
