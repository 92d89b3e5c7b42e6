# avarua-ht Reference Model

## 1. Design

The reference model predicts every output frame of the track finder, word for word, from the input frames of a slot. It is written from the specification in Python 3.11 with the standard library only, and covers variants A and B through the same code. Each slot is computed on its own, because no output bit depends on an earlier slot.

The package `avarua` is split by unit as the following table shows.

| Module        | Contents                                                              | Specification |
|---------------|-----------------------------------------------------------------------|---------------|
| `formats.py`  | header, stub, trailer, record, counts and output frame words, CRC-16 | 3.2, 4, 4.1   |
| `geometry.py` | variant constants, reciprocal ROM, eta engines, rows of a column      | 5.5, 6.1, 6.2 |
| `router.py`   | header check, stub checks, router order, engine capacity              | 5.2 to 5.6    |
| `engine.py`   | accumulator, bin lists, sweep, walker, column gate of the bend window | 6.3 to 6.6, 14.4 |
| `bend.py`     | assumed detector figures, window table, ring boundaries, slot samples, bank rule | 14        |
| `merger.py`   | ranked records into the two output frames                             | 4, 7          |
| `model.py`    | `process_slot`, event timing and expect flags of a case               | 8.3, 10       |
| `tracks.py`   | stubs of a track from pT, charge, phi0, z0 and eta                    | 6.1           |
| `exchange.py` | case folder files shared with the testbench                           |               |
| `spy.py`      | spy SRAM words of a captured slot, counter increments of a slot      | interface 3.3, 4.2 |

The model raises an error instead of guessing. It checks the two-row bound for every stub and column and `ehi - elo <= 1` for every stub, and it refuses stimulus whose outcome depends on the core phase (a header 2 to 7 ticks late, a header of a later slot, stubs on a link under reset, bend register writes near a core reset or reference loss).

The functions below can be called directly from tests.

| Function                                      | Returns                                              |
|-----------------------------------------------|------------------------------------------------------|
| `geometry.column_rows(v, r_t, phi_s, column)` | lower and upper row, possibly outside 0 to 63       |
| `geometry.eta_engines(v, r_t, z)`             | engines of a stub, empty for cause eta               |
| `formats.crc16_words(words, trailer)`         | CRC of whole words followed by trailer bits [47:16] |
| `engine.walk(engine, ranked, maps, lists)`    | records of one engine from its maps and lists        |
| `model.process_slot(variant, frames_by_link, control, threshold, engine_enable, link_enable, slot_number, links_down, bend_sample)` | two output frames and a slot summary, the filter off when `bend_sample` is None |
| `bend.configured_table(v)`, `bend.configured_boundaries(v)` | the 256 entries of one bank and the eight boundaries after configuration |
| `bend.stub_window(v, sample, r_t, layer, bend)` | columns (lo, hi) a stub enters, None for an empty window |
| `bend.slot_samples(v, slots, bend_enable, writes, held)` | the sample of every slot and the outcome of every register write |

## 2. Running a Case

A case folder is written by the generator and completed by the model. The testbench then adds `captured_words.hex`, and `compare.py` checks it.

```
python3 model/generate.py --case smoke --variant A --out build/tb/smoke.A
python3 model/run_model.py build/tb/smoke.A
python3 model/compare.py build/tb/smoke.A
```

The generator takes `--seed` (default 1), `--slots` (data slots after the warm-up, default per case) and `--warmup` (default 24 slots). `--threshold`, `--engine-enable`, `--link-enable` and `--bend-enable` (0 or 1) override the register values written to `case.txt`. The testbench writes `bend_enable` into `BEND_CONTROL` before the warm-up, and the generator writes 1 unless told otherwise, so every case runs with the filter on by default. Two empty slots follow the data slots, so the frame of the last data slot leaves while the stimulus still runs. Note that the frame of slot index s leaves in slot s + 2, so the testbench must keep the clocks and marker running for two slots after the last one.

A case folder always holds `register_writes.txt`, which may be empty, and the model stops when it is missing. Each line `<slot index> <cycle> <address> <data>` (decimal, decimal, hex, hex) says that the register holds the data from core cycle `cycle` (0 to 62) of that slot on. Only the bend filter registers (`BEND_CONTROL`, `BEND_STATUS`, `BEND_TABLE`, `BEND_BOUNDARY`) may be written, and writes must be at least 400 core cycles apart. A write in effect at cycle 58 or earlier is in the sample of its own slot, a later one in the sample of the next slot. Table and boundary writes are judged by the bank rule in the cycle they take effect, against `BEND_CONTROL.bank` and the bank of the latest sample, and an accepted table write lands three cycles later. The sample is held while the core is in reset, from the first to the last slot index of the reset, so a table or boundary write during a reset is judged against the bank sampled before it. Whether the slot of the release takes a new sample depends on the core phase. The model therefore refuses a `BEND_CONTROL` write from one slot before a core reset to one slot after it (with exact edges, only in the first two and the last two of these slots), any bend register write within three slots of a reference loss, and bend register writes in a case with board resets.

`make_rom.py` writes `rtl/eta_reciprocal.hex` (681 entries of five hex digits after one `//` comment line). The entries run from 41,204 at r = 23 cm to 8,794 at r = 108 cm. `make_bend_table.py` writes `rtl/bend_table_a.hex`, `rtl/bend_table_b.hex` (256 entries of three hex digits) and `rtl/bend_boundary_a.hex`, `rtl/bend_boundary_b.hex` (eight 11-bit boundaries) from the assumed figures in `bend.py`, and writes nothing when a track stub of its check grid loses its own column.

`release_frames.py` generates every case of both variants with the filter off and lists the sha256 of its expected frames (the text of `expect_words.hex`). With `--model <folder>` it runs the `run_model.py` of another release on the same stimulus instead, with `--check <file>` it compares this model with a digest file, and with `--stimulus-of <folder>` it compares the stimulus with that of another release's generator. It runs three processes (`--jobs`).

```
git archive e8c9707 model | tar -x -C build/release14
python3 model/release_frames.py --model build/release14/model --write model/release_1_4_frames.txt
python3 model/release_frames.py --check model/release_1_4_frames.txt
```

`release_1_4_frames.txt` and `release_1_5_frames.txt` were written this way from the models of release 1.4 (e8c9707) and release 1.5 (b637147), and `tests/model/test_release_frames.py` checks every case against both. The release 1.4 model has no manual tap event, so it expects link 2 of `manual_tap` unmasked and complete, and those two digests are kept as strict expected failures. Against the release 1.4 generator, 70 case folders differ only in the bend field of stub words and in the input trailer CRC that covers it, `noise` and `spi_first_cycle` are identical, and `manual_tap` and `transmit_release` did not exist yet.

Every script exits with status 1 on a missing or malformed file, on a model error and, for `compare.py`, on any mismatch.

## 3. Cases

Every case starts with warm-up slots of empty frames and checks its own intent against the model before it is written. A case that misses its intent (for example `over_32` with 32 candidates or fewer) is not written, and the generator exits with status 1. The cases are listed in the following table.

| Case              | Data slots | Content                                                                     |
|-------------------|------------|-----------------------------------------------------------------------------|
| `single_track`    | 4          | one track a slot, link = layer mod 6                                        |
| `back_to_back`    | 3          | four tracks at word positions 0 to 3 and repeated stubs in one engine      |
| `radius_limits`   | 3          | tracks at pT = 3 GeV of both charges, range edges passing and failing, lines crossing row 0 |
| `noise`           | 4          | uniform stubs over the whole field ranges                                   |
| `full_uniform`    | 3          | 34 stubs on every link, z at T uniform                                      |
| `full_zordered`   | 3          | 34 stubs on every link, link l carries layer l in z order, no capacity drop |
| `engine_overload` | 2          | most stubs into one engine, capacity drops                                  |
| `over_32`         | 2          | 24 spread tracks, then 20 tracks in two adjacent engines                    |
| `full_list`       | 2          | 20 and 17 stubs written to one list row of every column                     |
| `full_record`     | 2          | record at engine NE - 1, column NC - 1, row 63 with eight indices and a full map |
| `crc_error`       | 3          | wrong trailer CRC on link 2, header count 40 on link 4                      |
| `late_frame`      | 4          | link 3 late by 12 ticks, then on time; a stale header on link 1 and an idle link 5 |
| `dead_link`       | 33         | link 4 without clock for three slots                                        |
| `core_reset`      | 11         | core soft reset over three slots                                            |
| `link_reset`      | 33         | receiver soft reset of link 2 over three slots                              |
| `reference_loss`  | 18         | reference lost over three slots, first long marker six slots after the return, so the slot number is valid only then |
| `engine_boundary` | 3          | z0 = +5 cm, dz/dr = -0.08 across z = 0, then its mirror image               |
| `smoke`           | 3          | tracks, noise and one wrong CRC                                             |
| `transmit_reset`  | 18         | transmit soft reset over seven slots                                        |
| `sram_reset`      | 32         | SRAM soft reset over 18 slots, read window requests before and after the release |
| `core_reset_first` | 19        | core soft reset over seven slots with exact edges, threshold 4 read back     |
| `core_outage`     | 272        | core soft reset over 260 slots with exact edges                              |
| `crc_every_link`  | 3          | wrong trailer CRC on all six links in the middle slot                       |
| `spi_first_cycle` | 91         | five `reset_n` pulses, each followed by a `THRESHOLD` write and read         |
| `link5_ahead_72`, `link5_ahead_36`, `link0_ahead_72` | 22 | the link sends its frames 72 or 36 ticks ahead from the fourth slot on, one idle slot after eight |
| `dead_link_5`     | 33         | link 5 without clock for three slots                                        |
| `link_reset_0` to `link_reset_5` | 37 | receiver soft reset of one link over seven slots                       |
| `link4_gap_2`, `link1_gap_3` | 11, 12 | link 4 sends idle words for two slots, or link 1 for three, with its clock running, and then empty frames for two slots |
| `transmit_release` | 74       | transmit reset released at `tx_cycle` 78 to 82, one release every 13 slots, the frame of each release slot minus 2 flagged 6 |
| `manual_tap`      | 65         | link 2 with a manual tap inside the eye, then outside it, then back to the scan; link 2 empty and masked from the second write to 24 slots after the third |
| `spy_light`       | 49         | one track a slot, captured slot numbers 24 to 72                            |
| `spy_full`        | 33         | 34 stubs on every link and 32 records in slots 24 and 56, one track a slot between |
| `counters`        | 12         | range and eta drops, overflow, capacity drops, list drops, CRC errors on links 1 and 3, a type 5 header on link 5 |

`bend_tracks_full` also writes `stim_tracks.txt`, one line a generated track with its slot index, its number in the slot, rho (1/cm), phi_T (rad), z_T (cm) and the indices of its stubs (link * 34 + word position) after the words of every link are shuffled. The rate runs read it to count found tracks and fakes, and the model does not.

The reset and limit cases also write `stim_access.txt`, the timed register
accesses and `reset_n` pulses that the testbench carries out
(`doc/verification.rst`). Every other case writes the file with its comment
lines only.

Stubs are computed by `tracks.py` from the track parameters. A track stub gets the bend round(s r rho / p + e) of the module class it falls in, with e uniform from -0.4 to +0.4 strips, clipped to -8 to 7, so its bend resolution is 0.9 strips against a tolerance of 1.0 strip in the table. A track stub placed outside the radius range of its class (the list and record cases put every layer at one radius) gets the bend of the nearest radius of the range. The generator checks every track stub against the configured table and stops when the column of the track's rho is outside the stub's window. Noise stubs get a uniform bend from -8 to 7, except in `bend_tracks_full`, where they get round(g) with g Gaussian about 0 (specification section 14.8). Bends are drawn from a generator of their own, so every other field of the stimulus is the same as in release 1.4. Barrel layers 0 to 5 sit at r = 23, 36, 51, 69, 89 and 108 cm, and layers 6 and 7 (variant B) are taken as disks at |z| = 130 and 160 cm. Phi follows phi0 + asin(r rho), so the lines of a track meet in the Hough plane within about 0.1 row.

## 4. Expect Flags

Every slot index gets one flag in `expect_flags.hex`, and `compare.py` applies it to both output links.

| Flag | Check                                                                                      |
|------|--------------------------------------------------------------------------------------------|
| 0    | the frame equals `expect_words.hex`                                                        |
| 1    | the frame is a full not-ready frame with a correct CRC (its slot number is not checked)    |
| 2    | the frame equals `expect_words.hex`, or is any not-ready frame, or has its trailer not-ready bit set, each with a correct CRC |
| 3    | the frame is ignored                                                                       |
| 4    | as flag 0, except the CRC and the incomplete bits of the links in `expect_mask.hex`, and the captured CRC must be correct |
| 5    | no frame is captured (transmitter in reset)                                                |
| 6    | as flag 0, 1 or 5, whichever the testbench decided from the `tx_cycle` of an aimed transmit release (`release_outcome.txt`) |

The flags follow from the events and the control words. Times are taken from the marker edge of slot index s at s x 898.2 ns, and an event runs from 200 ns after the marker of its first slot index to 200 ns after the marker of its last. Where two rules meet, flag 3 wins over 2, 2 over 1 and 1 over 4.

* Warm-up slots get flag 3.
* Slots up to the first long marker (slot number 0 mod 256) are not ready (flag 1). The slot of that marker and the next one get flag 2, because the marker is recognized only at `tx_cycle` = 4.
* A core reset makes a slot not ready (flag 1) when it overlaps the slot's processing, taken from 70 ns (c = 0) to 2,850 ns (c = 195) after its marker. A slot whose processing starts or ends less than one slot from either edge of the reset gets flag 2. For a reset from index s0 to s1 this gives flag 2 for s0 - 3, s0 - 2, s1 and s1 + 1.
* A receiver reset of link l from s0 to s1 masks link l (flag 4) from s0 - 1 to s1 + 24. A dead link (control mode 2) from d0 up to d1 is masked from d0 - 1 to d1 + 24, and so is a manual tap outside the eye (event bit 7, link in bits [10:8]) from its first slot to its end. The link must carry empty frames in these slots, and the model checks that.
* A reference loss from s0 to s1 gives flag 3 from s0 - 3 to s1 + 2, because frames in flight are cut when the outputs are held. Slot s1 + 3 gets flag 2, and later slots are not ready until the first long marker after the return, as at start.
* A transmit reset with event bit 11 is released at `tx_cycle` 74 + bits [15:12] of its end slot s1. Slot s1 - 2 gets flag 6, the slots before it are flagged as for any transmit reset, and later slots are exact. `run_model.py` writes the outcome of every release cycle to `expect_release.txt`.
* A link late by 8 ticks or more (control mode 3) is incomplete in that slot and rejoins in the next one. A late link must leave room for its trailer, so it carries at most 34 - LATE stubs.
* A transmit reset (event bit 3) gives flag 5 to every slot whose output header (101 ticks after its marker) falls more than 150 ns inside the reset, flag 0 to the slots whose frame ends 150 ns before it or starts 150 ns after it, and flag 3 to the rest. An SRAM reset (bit 4) changes no flag.
* With event bit 5 a core reset has exact edges: slot s1 is not ready (flag 1) and slot s1 + 1 is exact, because the release falls between their `c` = 0.
* A board reset run (bit 6, the pulses themselves come from `stim_access.txt`) gives flag 3 from its first slot to the end of the case.
* A link ahead of its slots (control mode 4) is masked (flag 4) from the first slot of the run to three slots after its end, and must carry empty frames.

The event word holds the end index in bits [31:16], so events can reach beyond slot index 255.

`expect_spy.txt` gives, for every captured slot of flag 0 after the warm-up, a line `event <index> <slot> <words>` followed by one line `<offset> <word>` (three and nine hex digits) for each SRAM word that the spy writes for the slot. `expect_counts.hex` holds the increment of each of 31 counters by slot, the first 30 in register address order and `DROP_BEND` (0x001D) last, three hex digits each, with `fff` throughout a slot whose counts the model does not know (warm-up and flags 1 to 3). `SPY_EVENTS` is written as 0, because the testbench derives it from the capture rule, and the not-ready and phase error counts are 0 in every slot of flag 0 or 4.

The `DROP_BEND` increment is the drop bend of the trailer. `expect_bend.txt` lists every register write of `register_writes.txt` with its outcome (accepted or refused) and ends with `bend_status <value>`, the `BEND_STATUS` that a read after the case returns (`in_use` in bit 8, `refused` in bit 0).

`expect_latency.txt` holds `latency_ticks 100`. `expect_summary.txt` lists every slot with its candidates, records, overflow, drops by cause, incomplete and CRC error masks and the stubs taken by each engine, followed by the records, the bend filter samples and the totals of the case.
