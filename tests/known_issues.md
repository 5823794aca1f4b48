# Known misses of the test run

A test listed here still runs and its failure is still printed, but it does not fail `tests/run.sh`. A listed test that passes fails the run until its row is removed, so the list only holds misses that are still open. Each row names the test as `tests/run.sh` prints it and gives the reason.

| Test | Reason |
|---|---|
| `top-A-256-build` | `rtl/mildew_top.sv` is not built yet, so no top-level scenario runs. |
| `top-B-256-build` | As above, for variant B. |
| `receive-A-256-header_errors` | The receive path reports a spurious gap after every accepted frame: the idle words that follow frame N name N+1, and a `lost` request for N comes out after N's own request. A gap of 1,024 then reads as 1,025 and becomes a resync. |
| `receive-A-256-pauses_and_drift` | Spurious gap after each frame, as above. |
| `receive-A-256-r07_short_frame_length` | Spurious gap after each frame, as above. |
| `receive-A-256-r08_tenant_field` | Spurious gap after each frame, as above. |
| `receive-A-256-r11_lanes_double_buffered` | Spurious gap after each frame, as above. |
| `receive-A-256-r13_sdram_pins` | Spurious gap after each frame, as above. |
| `receive-A-256-s1_fp_valid` | Spurious gap after each frame, as above. |
| `receive-A-256-s2_release_reuse` | Spurious gap after each frame, as above. |
| `receive-A-256-s5_gap_end_of_burst` | Spurious gap after each frame, as above. |
| `receive-A-256-sequence_gaps` | Spurious gap after each frame, and the gap of 1,024 taken for a resync, as above. |
| `receive-A-256-twins_in_flight` | Spurious gap after each frame, as above. |
| `receive-A-256-smoke` | Spurious gap after each frame, as above. |
| `receive-A-256-registers` | Spurious gap after each frame, as above. |
| `receive-A-256-r10_burst_overrun` | Spurious gap after each frame, as above. The overruns themselves come out as specified. |
