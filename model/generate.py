#!/usr/bin/env python3
# ============================================================================
# generate.py : stimulus case folders for the top-level testbench
# ============================================================================

import argparse
import dataclasses
import math
import random
import sys

from avarua import bend, formats, geometry, tracks
from avarua.exchange import write_stimulus, write_tracks
from avarua.geometry import ModelError, ROW_WIDTH, T_CM, Z_UNIT
from avarua.model import Case, expect_case
from avarua.router import LINKS, MODE_DEAD, MODE_IDLE, MODE_LATE

WARMUP_SLOTS   = 24
TAIL_SLOTS     = 2
LATE_TICKS     = 12
RETRAIN_SLOTS  = 24


# ----------------------------------------------------------------------------
# Slot plans
# ----------------------------------------------------------------------------

class SlotPlan:
    def __init__(self):
        self.stubs = [[] for _ in range(LINKS)]
        self.control = [0] * LINKS
        self.event = 0
        self.corrupt_crc = [False] * LINKS
        self.count_field = [None] * LINKS
        self.header_offset = [0] * LINKS
        self.idle = [False] * LINKS

    def add(self, link, stub):
        """Append a stub, return its index, or None when the frame is full."""
        if len(self.stubs[link]) >= formats.MAX_STUBS:
            return None
        self.stubs[link].append(stub)
        return link * formats.MAX_STUBS + len(self.stubs[link]) - 1

    def room(self, link):
        return formats.MAX_STUBS - len(self.stubs[link])


class Builder:
    def __init__(self, variant, seed, warmup, first_slot=0):
        self.v = geometry.variant(variant)
        self.rng = random.Random(seed)
        # Bends come from their own generator, so every other field of the
        # stimulus is the one that the release 1.4 generator wrote.
        self.bend_rng = random.Random("bend %d" % seed)
        self.configured = bend.Sample(1, 0, tuple(bend.configured_boundaries(self.v)),
                                      tuple(bend.configured_table(self.v)))
        self.first_slot = first_slot
        self.warmup = warmup
        self.threshold = 5
        self.engine_enable = (1 << self.v.engines) - 1
        self.link_enable = (1 << LINKS) - 1
        self.plans = [SlotPlan() for _ in range(warmup)]
        self.comments = []
        self.bend_enable = 1
        self.register_writes = []
        self.noise_sigma = None
        self.tracks = []

    def slot(self):
        plan = SlotPlan()
        self.plans.append(plan)
        return plan

    @property
    def next_index(self):
        return len(self.plans)

    def build(self):
        for _ in range(TAIL_SLOTS):
            self.slot()
        words, control = [], []
        for index, plan in enumerate(self.plans):
            slot_number = (self.first_slot + index) & 0xFF
            frames = []
            for link in range(LINKS):
                if plan.idle[link]:
                    frames.append(formats.idle_frame())
                    continue
                frames.append(formats.input_frame(
                    (slot_number + plan.header_offset[link]) & 0xFF,
                    [formats.pack_stub(stub) for stub in plan.stubs[link]],
                    corrupt_crc=plan.corrupt_crc[link], count_field=plan.count_field[link]))
            words.append(frames)
            control.append(list(plan.control))
        return Case(variant=self.v.name, slots=len(self.plans), first_slot=self.first_slot,
                    threshold=self.threshold, engine_enable=self.engine_enable,
                    link_enable=self.link_enable, warmup=self.warmup, words=words,
                    control=control, events=[plan.event for plan in self.plans],
                    comments=self.comments, bend_enable=self.bend_enable,
                    register_writes=[write if isinstance(write, bend.RegisterWrite) else bend.RegisterWrite(*write)
                                     for write in self.register_writes])

    # ------------------------------------------------------------------------
    # Stimulus pieces
    # ------------------------------------------------------------------------

    def z_t_range(self):
        """z range at T covered by the engines, in cm, with a small margin."""
        low = self.v.zlo * Z_UNIT
        return low + 4.0, -low - 4.0

    def engine_centre(self, engine):
        slice_cm = (1 << self.v.ws) * Z_UNIT
        return self.v.zlo * Z_UNIT + (engine + 0.5) * slice_cm

    def random_track(self, z_t=None, phi_t=None, rho=None, z0=None):
        rng = self.rng
        if rho is None:
            rho = rng.uniform(-1.0, 1.0) * geometry.RHO_MAX * 0.95
        if phi_t is None:
            phi_t = rng.uniform(-28, 28) * ROW_WIDTH
        if z_t is None:
            z_t = rng.uniform(*self.z_t_range())
        if z0 is None:
            z0 = rng.uniform(-7.0, 7.0)
        return tracks.track_from_bin(rho, phi_t, z_t, z0)

    def layers(self):
        return range(self.v.layers)

    # ------------------------------------------------------------------------
    # Bends
    # ------------------------------------------------------------------------

    def spread(self):
        return self.bend_rng.uniform(-bend.BEND_SPREAD, bend.BEND_SPREAD)

    def noise_bend(self, stub):
        if self.noise_sigma is None:
            value = self.bend_rng.randint(bend.BEND_MIN, bend.BEND_MAX)
        else:
            value = round(self.bend_rng.gauss(0.0, self.noise_sigma))
        return dataclasses.replace(stub, bend=max(bend.BEND_MIN, min(bend.BEND_MAX, value)))

    def check_bend(self, stub, rho):
        """A track stub must keep its own column with the configured table."""
        column = bend.own_column(self.v, rho)
        window = bend.stub_window(self.v, self.configured, stub.r, stub.layer, stub.bend)
        if window is None or not window[0] <= column <= window[1]:
            raise ModelError("track stub r=%d layer %d bend %d misses its column %d (window %s)"
                             % (stub.r, stub.layer, stub.bend, column, window))
        return stub

    def stub_at(self, track, r_cm, layer):
        return self.check_bend(tracks.stub_at(track, r_cm, layer, self.spread()), track.rho)

    # ------------------------------------------------------------------------
    # Tracks and noise
    # ------------------------------------------------------------------------

    def place_track(self, plan, track, link_of_layer=None, layers=None):
        """One stub per crossed layer, on link = layer mod 6 by default."""
        indices = []
        for layer, stub in tracks.track_stubs(track, layers or self.layers(), self.spread):
            self.check_bend(stub, track.rho)
            link = layer % LINKS if link_of_layer is None else link_of_layer(layer)
            index = plan.add(link, stub)
            if index is not None:
                indices.append(index)
        return indices

    def random_stub(self, wide=False):
        """Uniform stub; wide ranges also reach the range and eta drops."""
        rng = self.rng
        if wide:
            return formats.Stub(r=rng.randint(-600, 840), phi=rng.randint(-17000, 17000),
                                z=rng.randint(-2048, 2047), layer=rng.randint(0, 7),
                                bend=rng.randint(-8, 7), ps=rng.randint(0, 1))
        r_cm = rng.uniform(tracks.R_LOW_CM, tracks.R_HIGH_CM)
        z_cm = rng.uniform(*self.z_t_range()) * r_cm / T_CM
        phi = rng.uniform(-30, 30) * ROW_WIDTH
        return self.noise_bend(tracks.quantize(r_cm, phi, z_cm, rng.randrange(self.v.layers)))

    def noise(self, plan, per_link, wide=False, links=range(LINKS)):
        for link in links:
            for _ in range(min(per_link, plan.room(link))):
                plan.add(link, self.random_stub(wide))

    def traffic(self, plan, skip_links=()):
        """Mid-traffic filler: a track and a few random stubs a link."""
        links = [link for link in range(LINKS) if link not in skip_links]
        self.place_track(plan, self.random_track(),
                         link_of_layer=lambda layer: links[layer % len(links)])
        self.noise(plan, 6, links=links)

    def traffic_slots(self, count, skip_links=()):
        for _ in range(count):
            self.traffic(self.slot(), skip_links)

    def traffic_to(self, slots):
        """Traffic up to the requested number of data slots."""
        while self.next_index - self.warmup < (slots or 0):
            self.traffic(self.slot())


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_single_track(b, slots):
    b.comments.append("# one track a slot, one stub per layer, link = layer mod 6")
    checks = []
    for _ in range(slots or 4):
        plan = b.slot()
        indices = b.place_track(plan, b.random_track())
        checks.append((b.next_index - 1, indices))

    def check(expectation):
        for index, stub_indices in checks:
            best = max((len(set(record.indices) & set(stub_indices))
                        for record in expectation.summaries[index].record_list), default=0)
            require(best >= 5, "slot index %d: track not found (best record holds %d stubs)"
                    % (index, best))
    return check


def case_back_to_back(b, slots):
    b.comments.append("# tracks whose stubs share a word position, so one engine takes")
    b.comments.append("# them in consecutive cycles, and repeated identical stubs")
    for _ in range(slots or 3):
        plan = b.slot()
        engine = b.rng.randrange(b.v.engines)
        rho = b.rng.uniform(-0.8, 0.8) * geometry.RHO_MAX
        phi_t = b.rng.uniform(-20, 20) * ROW_WIDTH
        for number in range(4):
            track = b.random_track(z_t=b.engine_centre(engine) + b.rng.uniform(-6, 6),
                                   phi_t=phi_t + number * 0.2 * ROW_WIDTH, rho=rho)
            placed = b.place_track(plan, track, layers=range(LINKS))
            require(len(placed) == LINKS, "track %d crosses %d layers" % (number, len(placed)))
        for _ in range(2):
            for link in range(LINKS):
                plan.add(link, plan.stubs[link][0])

    def check(expectation):
        for index in data_indices(b):
            summary = expectation.summaries[index]
            require(summary.candidates > 0, "slot index %d: no candidate" % index)
    return check


def case_radius_limits(b, slots):
    b.comments.append("# stubs at r = 23 and 108 cm and tracks at both curvature limits,")
    b.comments.append("# range edges passing and failing, lines crossing row 0")
    expected_range = {}
    for number in range(slots or 3):
        plan = b.slot()
        index = b.next_index - 1
        kind = number % 3
        if kind == 0:
            for charge in (1, -1):
                track = b.random_track(rho=charge * geometry.RHO_MAX, z_t=b.rng.uniform(-40, 40))
                b.place_track(plan, track)
                plan.add(0, b.stub_at(track, 23.0, 0))
                plan.add(5, b.stub_at(track, 108.0, 5))
        elif kind == 1:
            edges = [(-560, -16384), (800, 16383), (-560, 16383), (800, -16384)]
            for link, (r_t, phi) in enumerate(edges):
                plan.add(link, formats.Stub(r=r_t, phi=phi, z=0, layer=link))
            failing = [formats.Stub(r=-561, phi=0, z=0, layer=0),
                       formats.Stub(r=801, phi=0, z=0, layer=1),
                       formats.Stub(r=0, phi=-16385, z=0, layer=2),
                       formats.Stub(r=0, phi=16384, z=0, layer=3)]
            if b.v.layers < 8:
                failing += [formats.Stub(r=0, phi=0, z=0, layer=6),
                            formats.Stub(r=0, phi=0, z=0, layer=7)]
            for position, stub in enumerate(failing):
                plan.add(4 + position % 2, stub)
            expected_range[index] = len(failing)
        else:
            for charge in (1, -1):
                phi_edge = -math.pi / 8 + b.rng.uniform(0.05, 0.6) * ROW_WIDTH
                b.place_track(plan, b.random_track(rho=charge * geometry.RHO_MAX,
                                                   phi_t=phi_edge, z_t=0.0, z0=0.0))
                phi_top = math.pi / 8 - b.rng.uniform(0.05, 0.6) * ROW_WIDTH
                b.place_track(plan, b.random_track(rho=charge * geometry.RHO_MAX,
                                                   phi_t=phi_top, z_t=0.0, z0=0.0))

    def check(expectation):
        wraps = 0
        for index in data_indices(b):
            summary = expectation.summaries[index]
            wraps += summary.stats["row_zero_wraps"]
            if index in expected_range:
                require(summary.drop_range == expected_range[index],
                        "slot index %d: %d range drops, %d planted"
                        % (index, summary.drop_range, expected_range[index]))
        require(wraps > 0 or len(data_indices(b)) < 3, "no line crossed from row -1 to row 0")
    return check


def case_noise(b, slots):
    b.comments.append("# random stubs over the whole field ranges")
    for _ in range(slots or 4):
        plan = b.slot()
        for link in range(LINKS):
            b.noise(plan, b.rng.randint(10, 30), wide=True, links=[link])

    def check(expectation):
        total_range = sum(expectation.summaries[i].drop_range for i in data_indices(b))
        total_eta = sum(expectation.summaries[i].drop_eta for i in data_indices(b))
        require(total_range > 0 and total_eta > 0, "noise made no range or eta drop")
    return check


def case_full_uniform(b, slots):
    b.comments.append("# 34 stubs on every link, random z")
    for _ in range(slots or 3):
        plan = b.slot()
        b.noise(plan, formats.MAX_STUBS)
    return full_check(b)


def case_full_zordered(b, slots):
    b.comments.append("# 34 stubs on every link, link l carries layer l, stubs in z order")
    low, high = b.z_t_range()
    for _ in range(slots or 3):
        plan = b.slot()
        for layer in range(LINKS):
            r_cm = tracks.LAYER_RADII_CM[layer]
            for position in range(formats.MAX_STUBS):
                z_t = low + (high - low) * (position + b.rng.uniform(0.2, 0.8)) / formats.MAX_STUBS
                phi = b.rng.uniform(-30, 30) * ROW_WIDTH
                plan.add(layer, b.noise_bend(tracks.quantize(r_cm, phi, z_t * r_cm / T_CM,
                                                             layer)))
    full = full_check(b)

    def check(expectation):
        full(expectation)
        for index in data_indices(b):
            require(expectation.summaries[index].drop_capacity == 0,
                    "slot index %d: z-ordered full slot drops %d stubs for capacity"
                    % (index, expectation.summaries[index].drop_capacity))
    return check


def full_check(b):
    def check(expectation):
        for index in data_indices(b):
            stubs = sum(len(stubs) for stubs in b.plans[index].stubs)
            require(stubs == LINKS * formats.MAX_STUBS, "slot index %d holds %d stubs"
                    % (index, stubs))
    return check


def case_engine_overload(b, slots):
    b.comments.append("# most stubs project into one engine")
    targets = []
    for _ in range(slots or 2):
        plan = b.slot()
        engine = b.rng.randrange(b.v.engines)
        centre = b.engine_centre(engine)
        for link in range(LINKS):
            for position in range(formats.MAX_STUBS):
                if position % 7 == 6:
                    stub = b.random_stub()
                else:
                    r_cm = b.rng.uniform(60.0, tracks.R_HIGH_CM)
                    z_t = centre + b.rng.uniform(-4.0, 4.0)
                    stub = b.noise_bend(tracks.quantize(r_cm, b.rng.uniform(-30, 30) * ROW_WIDTH,
                                                        z_t * r_cm / T_CM,
                                                        b.rng.randrange(b.v.layers)))
                plan.add(link, stub)
        targets.append((b.next_index - 1, engine))

    def check(expectation):
        for index, engine in targets:
            summary = expectation.summaries[index]
            require(summary.engine_stubs[engine] == geometry.ENGINE_STUBS
                    and summary.drop_capacity > 0,
                    "slot index %d: engine %d took %d stubs, %d capacity drops"
                    % (index, engine, summary.engine_stubs[engine], summary.drop_capacity))
    return check


def case_over_32(b, slots):
    b.comments.append("# more than 32 candidates, spread and crowded into one engine")
    crowded = []
    for number in range(slots or 2):
        plan = b.slot()
        if number % 2 == 0:
            for _ in range(24):
                b.place_track(plan, b.random_track())
        else:
            # Each engine takes ten tracks (60 stubs), below its capacity.
            engine = b.rng.randrange(b.v.engines - 1)
            for crowded_engine in (engine, engine + 1):
                for _ in range(10):
                    b.place_track(plan, b.random_track(
                        z_t=b.engine_centre(crowded_engine) + b.rng.uniform(-5, 5), z0=0.0),
                        layers=range(LINKS))
            crowded.append(b.next_index - 1)

    def check(expectation):
        for index in data_indices(b):
            summary = expectation.summaries[index]
            require(summary.overflow > 0, "slot index %d: %d candidates"
                    % (index, summary.candidates))
        for index in crowded:
            require(expectation.summaries[index].stats["refused_reads"] > 0,
                    "slot index %d: no list read refused by its deadline" % index)
    return check


def case_full_list(b, slots):
    b.comments.append("# more than 15 stubs written to one bin list")
    for number in range(slots or 2):
        plan = b.slot()
        engine = b.rng.randrange(b.v.engines)
        z_cm = b.engine_centre(engine)
        if number % 2 == 0:
            phi = b.rng.uniform(-20, 20) * ROW_WIDTH
            for count in range(20):
                stub = tracks.quantize(T_CM, phi, z_cm, count % b.v.layers, 0.0, b.spread())
                plan.add(count % LINKS, b.check_bend(stub, 0.0))
        else:
            track = b.random_track(z_t=z_cm, z0=0.0, rho=0.3 * geometry.RHO_MAX)
            for count in range(17):
                layer = count % b.v.layers
                plan.add(count % LINKS, b.stub_at(track, 69.0, layer))

    def check(expectation):
        for index in data_indices(b):
            summary = expectation.summaries[index]
            require(summary.stats["full_lists"] > 0 and summary.stats["trunc_records"] > 0,
                    "slot index %d: no full list or truncated record" % index)
        require(any(expectation.summaries[i].drop_list > 0 for i in data_indices(b)),
                "no list drop")
    return check


def case_full_record(b, slots):
    # One list holds the whole track, so B, whose lists hold seven entries,
    # reaches seven indices here.
    b.comments.append("# a record at the last engine, column and row with the most indices")
    v = b.v
    rho = geometry.RHO_MAX - v.column_width / 2
    phi_t = (geometry.ROWS // 2 - 0.5) * ROW_WIDTH
    z_t = b.engine_centre(v.engines - 1)
    for _ in range(slots or 2):
        plan = b.slot()
        # filler fails the range check, so the engines see the track alone
        for link in range(LINKS):
            for _ in range(formats.MAX_STUBS - 2):
                plan.add(link, formats.Stub(r=geometry.R_MIN - 1, phi=0, z=0, layer=link))
        track = tracks.track_from_bin(rho, phi_t, z_t, z0=0.0)
        b.place_track(plan, track)
        for layer in range(LINKS, v.layers):
            r_cm = 60.0 + 15.0 * (layer - LINKS)
            plan.add(layer - LINKS, b.stub_at(track, r_cm, layer))
        for link in range(LINKS):
            while plan.room(link):
                plan.add(link, b.stub_at(track, tracks.LAYER_RADII_CM[link] + 0.5, link))

    def check(expectation):
        for index in data_indices(b):
            wanted = [record for record in expectation.summaries[index].record_list
                      if (record.engine, record.column, record.row)
                      == (v.engines - 1, v.columns - 1, geometry.ROWS - 1)
                      and record.count == min(8, v.list_depth)
                      and record.layer_map == (1 << v.layers) - 1]
            require(wanted, "slot index %d: no full record at the last bin" % index)
    return check


def case_crc_error(b, slots):
    b.comments.append("# a wrong trailer CRC on link 2 and a header count of 40 on link 4")
    for number in range(slots or 3):
        plan = b.slot()
        b.traffic(plan)
        if number % 3 == 0:
            plan.corrupt_crc[2] = True
        elif number % 3 == 1:
            plan.count_field[4] = 40
            while plan.room(4):
                plan.add(4, b.random_stub())

    def check(expectation):
        for number, index in enumerate(data_indices(b)):
            summary = expectation.summaries[index]
            wanted = [(0x04, 0x00), (0x10, 0x10), (0x00, 0x00)][number % 3]
            require((summary.crc_error, summary.incomplete) == wanted,
                    "slot index %d: CRC mask %02x, incomplete %02x"
                    % (index, summary.crc_error, summary.incomplete))
    return check


def case_late_frame(b, slots):
    b.comments.append("# link 3 late by %d ticks, then on time; a stale header on" % LATE_TICKS)
    b.comments.append("# link 1 and an idle link 5 in one slot")
    wanted = []
    for number in range(slots or 4):
        plan = b.slot()
        kind = number % 4
        b.traffic(plan)
        if kind == 0:
            plan.control[3] = MODE_LATE | (LATE_TICKS << 8)
            limit = formats.FRAME_WORDS - 2 - LATE_TICKS
            del plan.stubs[3][limit:]
            wanted.append(0x08)
        elif kind == 2:
            plan.header_offset[1] = -1
            plan.control[5] = MODE_IDLE
            plan.idle[5] = True
            wanted.append(0x22)
        else:
            wanted.append(0x00)

    def check(expectation):
        for index, mask in zip(data_indices(b), wanted):
            require(expectation.summaries[index].incomplete == mask,
                    "slot index %d: incomplete %02x, %02x wanted"
                    % (index, expectation.summaries[index].incomplete, mask))
    return check


def outage_case(b, slots, link, dead):
    # A soft reset is applied and released by SPI writes of 4.8 us each, so
    # a reset event must span more than five and a half slots.
    before, outage, after = 2, (3 if dead else 7), 3
    b.traffic_slots(before)
    start = b.next_index
    for _ in range(outage):
        plan = b.slot()
        b.traffic(plan, skip_links=(link,))
        if dead:
            plan.control[link] = MODE_DEAD
    release = start + outage
    if not dead:
        b.plans[start].event = 0x2 | (link << 8) | (release << 16)
    # the link is quiet from one slot before the outage until it has retrained
    b.plans[start - 1].stubs[link] = []
    while b.next_index <= release + RETRAIN_SLOTS:
        b.traffic(b.slot(), skip_links=(link,))
    b.traffic_slots(after)
    b.traffic_to(slots)

    def check(expectation):
        flagged = [index for index, flag in enumerate(expectation.flags) if flag == 4]
        require(flagged and min(flagged) == start - 1 and max(flagged) == release + RETRAIN_SLOTS,
                "masked slots %s, expected %d to %d" % (flagged[:1] + flagged[-1:], start - 1,
                                                        release + RETRAIN_SLOTS))
    return check


def case_dead_link(b, slots):
    b.comments.append("# link 4 without clock for three slots, then retraining")
    return outage_case(b, slots, 4, dead=True)


def case_link_reset(b, slots):
    b.comments.append("# receiver soft reset of link 2 over seven slots, then retraining")
    return outage_case(b, slots, 2, dead=False)


def gap_case(b, slots, link, gap):
    b.comments.append("# link %d sends idle words for %d slots in mid-traffic, its clock running," % (link, gap))
    b.comments.append("# then empty frames for two slots and full ones again")
    before, returning, after = 3, 2, 4
    b.traffic_slots(before)
    start = b.next_index
    for _ in range(gap):
        plan = b.slot()
        b.traffic(plan, skip_links=(link,))
        plan.control[link] = MODE_IDLE
        plan.idle[link] = True
    back = b.next_index

    # The link aligns on its second returning header, so the first two
    # frames back may be lost and carry no stub.
    b.traffic_slots(returning, skip_links=(link,))
    b.traffic_slots(after)
    b.traffic_to(slots)

    def check(expectation):
        for index in data_indices(b):
            wanted = (1 << link) if start <= index < back else 0
            require(expectation.flags[index] == 0 and expectation.summaries[index].incomplete == wanted,
                    "slot index %d: flag %d, incomplete %02x, %02x wanted"
                    % (index, expectation.flags[index], expectation.summaries[index].incomplete, wanted))
        require(all(b.plans[index].stubs[link] for index in range(back + returning, back + returning + after)),
                "link %d carries no stub after its return" % link)
    return check


def case_core_reset(b, slots):
    b.comments.append("# core soft reset over seven slots in mid-traffic")
    before, reset, after = 4, 7, 4
    extra = max((slots or 0) - (before + reset + after), 0)
    for _ in range(before):
        b.traffic(b.slot())
    start = b.next_index
    for _ in range(reset + after + extra):
        b.traffic(b.slot())
    b.plans[start].event = 0x1 | ((start + reset) << 16)

    def check(expectation):
        require(expectation.flags.count(1) >= 2, "core reset left no not-ready slot")
        require(expectation.flags[-1] == 0, "frames did not resume after the core reset")
    return check


def case_reference_loss(b, slots):
    b.comments.append("# bunch clock and marker stopped over three slots; the first long")
    b.comments.append("# marker follows the return, so the slot number is valid only then")
    before, loss, resume, after = 5, 3, 6, 4
    extra = max((slots or 0) - (before + loss + resume + after), 0)
    for _ in range(before):
        b.traffic(b.slot())
    start = b.next_index
    for _ in range(loss):
        b.slot()
    end = b.next_index
    b.slot()
    b.plans[start].event = 0x4 | (end << 16)
    for _ in range(resume - 1 + after + extra):
        b.traffic(b.slot())
    b.first_slot = (256 - (end + resume)) % 256

    def check(expectation):
        require(expectation.flags[end + resume + 2] == 0, "frames did not resume after the loss")
        require(3 in expectation.flags[start:end + 1], "loss not ignored")
    return check


def case_engine_boundary(b, slots):
    b.comments.append("# track of z0 = +5 cm, dz/dr = -0.08 across the engine boundary at z = 0")
    track = tracks.Track(pt=10.0, charge=1, phi0=0.05, z0=5.0, eta=math.asinh(-0.08))
    mirror = tracks.Track(pt=10.0, charge=-1, phi0=-0.05, z0=-5.0, eta=math.asinh(0.08))
    checks = []
    for number in range(slots or 3):
        plan = b.slot()
        if number % 3 == 1:
            b.noise(plan, 8)
        found = track if number % 3 != 2 else mirror
        indices = b.place_track(plan, found, link_of_layer=lambda layer: layer)
        engine = (-b.v.zlo) >> b.v.ws
        if found.z_t < 0:
            engine -= 1
        checks.append((b.next_index - 1, indices, engine))

    def check(expectation):
        for index, indices, engine in checks:
            hits = [record for record in expectation.summaries[index].record_list
                    if record.engine == engine and set(indices) <= set(record.indices)]
            require(hits, "slot index %d: track not found in engine %d" % (index, engine))
    return check


def case_smoke(b, slots):
    b.comments.append("# short mixed case: tracks, noise and one wrong CRC")
    for number in range(slots or 3):
        plan = b.slot()
        for _ in range(2 if number == 0 else 1):
            b.place_track(plan, b.random_track())
        b.noise(plan, 10 if number == 0 else 4, wide=True)
        if number == 1:
            plan.corrupt_crc[2] = True

    def check(expectation):
        require(sum(expectation.summaries[i].candidates for i in data_indices(b)) > 0,
                "smoke case found no candidate")
    return check


# ----------------------------------------------------------------------------
# Spy and counter cases
# ----------------------------------------------------------------------------

# The spy captures slot numbers that are multiples of eight. With the default
# first slot and warm-up, data slot index 24 is the first of them.
SPY_EVERY = 8


def fill_with_tracks(b, plan):
    """Tracks until every link holds 34 stubs, topped up with noise."""
    for _ in range(formats.MAX_STUBS):
        b.place_track(plan, b.random_track())
    b.noise(plan, formats.MAX_STUBS)


def spy_case(b, slots, full_numbers):
    for number in range(slots):
        plan = b.slot()
        if number in full_numbers:
            fill_with_tracks(b, plan)
        else:
            b.place_track(plan, b.random_track())

    def check(expectation):
        captured = [index for index in data_indices(b) if index % SPY_EVERY == 0]
        require(len(captured) >= 3, "%d captured slots" % len(captured))
        for number in full_numbers:
            index = b.warmup + number
            stubs = sum(len(stubs) for stubs in b.plans[index].stubs)
            require(stubs == LINKS * formats.MAX_STUBS, "slot index %d holds %d stubs"
                    % (index, stubs))
            require(expectation.summaries[index].records == geometry.RECORD_LIMIT,
                    "slot index %d: %d records" % (index, expectation.summaries[index].records))
    return check


def case_spy_light(b, slots):
    b.comments.append("# one track a slot, seven spy events")
    return spy_case(b, slots or 49, ())


def case_spy_full(b, slots):
    b.comments.append("# full occupancy and 32 records in the first and last captured slots")
    slots = slots or 33
    return spy_case(b, slots, (0, slots - 1))


def case_counters(b, slots):
    b.comments.append("# every drop cause, overflow, CRC errors and a type 5 header")
    for number in range(slots or 12):
        plan = b.slot()
        kind = number % 6
        if kind == 0:
            b.noise(plan, 12, wide=True)
        elif kind == 1:
            for _ in range(24):
                b.place_track(plan, b.random_track())
        elif kind == 2:
            engine = b.rng.randrange(b.v.engines)
            for _ in range(80):
                b.place_track(plan, b.random_track(z_t=b.engine_centre(engine), z0=0.0),
                              layers=range(LINKS))
        elif kind == 3:
            phi = b.rng.uniform(-20, 20) * ROW_WIDTH
            for _ in range(20):
                b.place_track(plan, b.random_track(phi_t=phi, rho=0.0, z0=0.0))
        elif kind == 4:
            b.traffic(plan)
            plan.corrupt_crc[1] = True
            plan.corrupt_crc[3] = True
        else:
            b.traffic(plan, skip_links=(5,))
            plan.count_field[5] = 40

    def check(expectation):
        summaries = [expectation.summaries[index] for index in data_indices(b)]
        for name in ("drop_range", "drop_eta", "drop_capacity", "drop_list", "overflow",
                     "crc_error", "incomplete"):
            require(sum(getattr(summary, name) for summary in summaries) > 0,
                    "no slot has a nonzero %s" % name)
    return check


CASES = {
    "single_track":    case_single_track,
    "back_to_back":    case_back_to_back,
    "radius_limits":   case_radius_limits,
    "noise":           case_noise,
    "full_uniform":    case_full_uniform,
    "full_zordered":   case_full_zordered,
    "engine_overload": case_engine_overload,
    "over_32":         case_over_32,
    "full_list":       case_full_list,
    "full_record":     case_full_record,
    "crc_error":       case_crc_error,
    "late_frame":      case_late_frame,
    "dead_link":       case_dead_link,
    "core_reset":      case_core_reset,
    "link_reset":      case_link_reset,
    "reference_loss":  case_reference_loss,
    "engine_boundary": case_engine_boundary,
    "smoke":           case_smoke,
    "spy_light":       case_spy_light,
    "spy_full":        case_spy_full,
    "counters":        case_counters,
}


# ============================================================================
# Resets and limits
# ============================================================================

ACCESS_FILE        = "stim_access.txt"
EVENT_CORE         = 0
EVENT_TRANSMIT     = 3
EVENT_SRAM         = 4
EVENT_EXACT_EDGES  = 5
EVENT_BOARD_RESET  = 6

REGISTER_CONTROL        = 0x01
REGISTER_THRESHOLD      = 0x02
REGISTER_SRAM_ADDRESS   = 0x0A
REGISTER_SRAM_DATA_HIGH = 0x0C
REGISTER_LINK_OVERFLOWS = 0x25
SRAM_VALID              = 0x80000000
MODE_AHEAD              = 4

SOFT_RESET_SLOTS   = 7
OUTAGE_SLOTS       = 260


def access(b, index, offset_ns, operation, address=0, value=0, mask=0xFFFFFFFF):
    """One scripted pin action at offset_ns after the marker of slot index."""
    if not hasattr(b, "accesses"):
        b.accesses = []
    b.accesses.append((index, int(round(offset_ns * 1000)), operation, address, value, mask))


def write_accesses(folder, accesses):
    lines = ["# slot index, offset from its marker (ps), operation, address, value, mask",
             "# W: SPI write starting at that time, R: SPI read compared under the mask,",
             "# B: reset_n held low for value ns, K: LINK_OVERFLOWS read against the",
             "# frames that went out and arrived incomplete, T: LINK_TAP_CONTROL of",
             "# link address set to scan (0), a tap inside (1) or outside (2) the eye,",
             "# C: counter read kept for the manual tap check"]
    lines += ["%d %d %s %04x %08x %08x" % entry for entry in accesses]
    with open("%s/%s" % (folder, ACCESS_FILE), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def event_word(bits, end):
    word = end << 16
    for bit in bits:
        word |= 1 << bit
    return word


def case_transmit_reset(b, slots):
    b.comments.append("# transmit soft reset over seven slots in mid-traffic")
    before, after = 6, 5
    for _ in range(before):
        b.traffic(b.slot())
    start = b.next_index
    for _ in range(SOFT_RESET_SLOTS + after):
        b.traffic(b.slot())
    end = start + SOFT_RESET_SLOTS
    b.plans[start].event = event_word([EVENT_TRANSMIT], end)

    def check(expectation):
        idle = [index for index, flag in enumerate(expectation.flags) if flag == 5]
        require(len(idle) >= SOFT_RESET_SLOTS - 1, "only %d slots without a frame" % len(idle))
        require(expectation.flags[end - 2] == 0 and expectation.flags[start - 4] == 0,
                "frames around the transmit reset are not all compared")
    return check


def case_sram_reset(b, slots):
    b.comments.append("# SRAM soft reset over 18 slots with a read window request pending")
    before, reset, after = 6, 18, 8
    for _ in range(before):
        b.traffic(b.slot())
    start = b.next_index
    for _ in range(reset + after):
        b.traffic(b.slot())
    end = start + reset
    b.plans[start].event = event_word([EVENT_SRAM], end)
    access(b, start, 600, "W", REGISTER_SRAM_ADDRESS, 0x100)
    access(b, start, 5700, "R", REGISTER_SRAM_DATA_HIGH, 0, SRAM_VALID)
    access(b, end, 4500, "R", REGISTER_SRAM_DATA_HIGH, SRAM_VALID, SRAM_VALID)

    def check(expectation):
        require(all(flag == 0 for flag in expectation.flags[b.warmup:]),
                "an SRAM reset must leave every frame exact")
    return check


def case_core_reset_first(b, slots):
    b.comments.append("# core soft reset over seven slots; the slot after the release is")
    b.comments.append("# processed in full, and the registers keep their values")
    b.threshold = 4
    before, after = 6, 6
    for _ in range(before):
        b.traffic(b.slot())
    start = b.next_index
    for _ in range(SOFT_RESET_SLOTS + after):
        b.traffic(b.slot())
    end = start + SOFT_RESET_SLOTS
    b.plans[start].event = event_word([EVENT_CORE, EVENT_EXACT_EDGES], end)
    access(b, end + 1, 1000, "R", REGISTER_THRESHOLD, 4)
    access(b, end + 1, 6200, "R", REGISTER_CONTROL, 0)

    def check(expectation):
        require(expectation.flags[end] == 1 and expectation.flags[end + 1] == 0,
                "flags %s around the release" % expectation.flags[end - 1:end + 3])
    return check


def case_core_outage(b, slots):
    b.comments.append("# core soft reset over %d slots, longer than the 8-bit slot tag" % OUTAGE_SLOTS)
    before, after = 6, 6
    for _ in range(before):
        b.traffic(b.slot())
    start = b.next_index
    for _ in range(OUTAGE_SLOTS + after):
        b.traffic(b.slot())
    end = start + OUTAGE_SLOTS
    b.plans[start].event = event_word([EVENT_CORE, EVENT_EXACT_EDGES], end)

    def check(expectation):
        require(all(flag == 1 for flag in expectation.flags[start:end + 1]),
                "slots of the outage are not all not ready")
        require(expectation.flags[end + 1:end + 4] == [0, 0, 0], "frames do not resume")
    return check


def case_crc_every_link(b, slots):
    b.comments.append("# a wrong trailer CRC on every link in one slot")
    wanted = []
    for number in range(slots or 3):
        plan = b.slot()
        b.traffic(plan)
        if number == 1:
            plan.corrupt_crc = [True] * LINKS
        wanted.append(0x3F if number == 1 else 0)

    def check(expectation):
        for index, mask in zip(data_indices(b), wanted):
            summary = expectation.summaries[index]
            require((summary.crc_error, summary.incomplete) == (mask, 0),
                    "slot index %d: CRC mask %02x, incomplete %02x"
                    % (index, summary.crc_error, summary.incomplete))
    return check


def case_spi_first_cycle(b, slots):
    b.comments.append("# reset_n pulses, each followed by a THRESHOLD write whose chip")
    b.comments.append("# select falls at a given time from the rising edge of reset_n")
    b.plans, b.warmup = [], 0
    first, spacing, low_ns = 20, 14, 500.0
    trials = [(-20.0, False), (0.0, False), (28.6, True), (35.7, True), (42.8, True)]
    for _ in range(first + spacing * len(trials) + 1):
        b.slot()
    for number, (offset_ns, decoded) in enumerate(trials):
        index = first + spacing * number
        value = 8 + number
        access(b, index, 0, "B", value=int(low_ns))
        access(b, index, low_ns + offset_ns, "W", REGISTER_THRESHOLD, value)
        access(b, index, low_ns + 6000, "R", REGISTER_THRESHOLD, value if decoded else 5)
    b.plans[0].event = event_word([EVENT_BOARD_RESET], first + spacing * len(trials))

    def check(expectation):
        require(all(flag == 3 for flag in expectation.flags), "a frame is compared")
    return check


def ahead_case(b, slots, link, ticks, overflow):
    b.comments.append("# link %d sends its frames %d ticks ahead of their slots from mid-traffic" % (link, ticks))
    b.comments.append("# on, with one idle slot; its frames carry no stub")
    before, gap, after = 3, 8, 10
    for _ in range(before):
        b.traffic(b.slot())
    start = b.next_index
    for _ in range(gap + 1 + after):
        b.traffic(b.slot(), skip_links=(link,))
    for plan in b.plans[start:]:
        plan.control[link] = MODE_AHEAD | (ticks << 8)
    idle = start + gap
    b.plans[idle].control[link] = MODE_IDLE

    # The count is sampled 0.45 us after the marker of the slot after the
    # idle one, when the events of the frames sent before it have landed and
    # the frames sent after it cannot have met a full FIFO yet.
    flags = (1 << 8) if overflow else (1 << 9)
    access(b, idle - 1, 660, "K", REGISTER_LINK_OVERFLOWS + 8 * link,
           ((idle + 2) << 16) | start, link | flags)
    other = 4 if link != 4 else 0
    access(b, idle + 6, 0, "R", REGISTER_LINK_OVERFLOWS + 8 * other, 0)

    def check(expectation):
        require(all(flag == 4 for flag in expectation.flags[start:]), "link %d not masked" % link)
    return check


# ----------------------------------------------------------------------------
# Transmit releases and manual taps
# ----------------------------------------------------------------------------

EVENT_TAP          = 7
EVENT_AIMED        = 11
RELEASE_CYCLES     = (78, 79, 80, 81, 82)
TAP_LINK           = 2
TAP_SCAN, TAP_INSIDE, TAP_OUTSIDE = 0, 1, 2
SPI_EFFECT_NS      = 4750.0


def case_transmit_release(b, slots):
    b.comments.append("# transmit reset released at tx_cycle %s in mid-traffic, one"
                      % ", ".join(str(cycle) for cycle in RELEASE_CYCLES))
    b.comments.append("# release every 13 slots")
    # The set write takes effect 200 ns after its marker and the release near
    # tx_cycle 80, so six slots keep the two 4.8 us writes apart, and seven
    # more keep the release clear of the next set write.
    for _ in range(6):
        b.traffic(b.slot())
    decided = []
    for cycle in RELEASE_CYCLES:
        start = b.next_index
        for _ in range(13):
            b.traffic(b.slot())
        end = start + 6
        b.plans[start].event = event_word([EVENT_TRANSMIT, EVENT_AIMED], end) | ((cycle - 74) << 12)
        decided.append(end - 2)
    for _ in range(3):
        b.traffic(b.slot())

    def check(expectation):
        for index in decided:
            require(expectation.flags[index] == 6, "slot index %d: flag %d, the release decides it"
                    % (index, expectation.flags[index]))
            require(expectation.flags[index + 1] == 0 and expectation.flags[index - 1] == 5,
                    "flags %s around slot index %d" % (expectation.flags[index - 1:index + 2], index))
    return check


# A tap write inside the eye retrains the link for at most seven slots. Its
# counters are read before and after, 50 core cycles after a marker, between
# two passes, with the spy off so that no pass of event counts runs first.
TAP_RETRAIN_SLOTS  = 7
TAP_COUNTERS       = [0x22 + 8 * TAP_LINK + n for n in range(3)] + \
                     [0x24 + 8 * link for link in range(LINKS) if link != TAP_LINK]
REGISTER_SPY_CONTROL = 0x08
BETWEEN_PASSES_NS  = 50 * 1e3 / 70.14
ADDRESS_BIT_NS     = 1550.0
COUNTER_SPACING    = 6


def case_manual_tap(b, slots):
    b.comments.append("# link %d: manual tap inside the eye in mid-traffic, then one outside" % TAP_LINK)
    b.comments.append("# the eye, then back to the scan; the link is empty while it may be")
    b.comments.append("# incomplete, and its counters are read around the inside tap")
    access(b, b.next_index, 0.0, "W", REGISTER_SPY_CONTROL, 0)

    def counter_reads(first):
        for number, address in enumerate(TAP_COUNTERS):
            access(b, first + COUNTER_SPACING * number, BETWEEN_PASSES_NS - ADDRESS_BIT_NS, "C", address)
        return first + COUNTER_SPACING * len(TAP_COUNTERS) + 4

    # Each tap action takes one write, a wait for the tap to move and a read
    inside = counter_reads(b.next_index + 12)
    access(b, inside, 300.0 - SPI_EFFECT_NS, "T", TAP_LINK, TAP_INSIDE)
    while b.next_index < inside:
        b.traffic(b.slot())
    for _ in range(TAP_RETRAIN_SLOTS):
        b.traffic(b.slot(), skip_links=(TAP_LINK,))
    outside = counter_reads(inside + 10)
    while b.next_index < outside:
        b.traffic(b.slot())

    # The write lands after the header and trailer of the empty frame
    b.plans[-1].stubs[TAP_LINK] = []
    access(b, outside, 300.0 - SPI_EFFECT_NS, "T", TAP_LINK, TAP_OUTSIDE)
    scan = outside + 15
    access(b, scan, 300.0 - SPI_EFFECT_NS, "T", TAP_LINK, TAP_SCAN)
    while b.next_index <= scan + RETRAIN_SLOTS:
        b.traffic(b.slot(), skip_links=(TAP_LINK,))
    for _ in range(4):
        b.traffic(b.slot())
    b.plans[outside].event = event_word([EVENT_TAP], scan) | (TAP_LINK << 8)

    def check(expectation):
        require(all(flag == 0 for flag in expectation.flags[b.warmup:outside - 1]),
                "frames with the tap inside the eye are not all exact")
        require(all(flag == 4 for flag in expectation.flags[outside - 1:scan + RETRAIN_SLOTS + 1]),
                "link %d not masked from slot index %d" % (TAP_LINK, outside - 1))
        require(expectation.flags[scan + RETRAIN_SLOTS + 1] == 0, "frames do not resume exact")
    return check


RESET_LIMIT_CASES = {
    "transmit_reset":  case_transmit_reset,
    "sram_reset":      case_sram_reset,
    "core_reset_first": case_core_reset_first,
    "core_outage":     case_core_outage,
    "crc_every_link":  case_crc_every_link,
    "spi_first_cycle": case_spi_first_cycle,
    "dead_link_5":     lambda b, slots: outage_case(b, slots, 5, dead=True),
    "transmit_release": case_transmit_release,
    "manual_tap":      case_manual_tap,
    "link4_gap_2":     lambda b, slots: gap_case(b, slots, 4, 2),
    "link1_gap_3":     lambda b, slots: gap_case(b, slots, 1, 3),
}
RESET_LIMIT_CASES.update({
    "link5_ahead_72": lambda b, slots: ahead_case(b, slots, 5, 72, overflow=True),
    "link5_ahead_36": lambda b, slots: ahead_case(b, slots, 5, 36, overflow=False),
    "link0_ahead_72": lambda b, slots: ahead_case(b, slots, 0, 72, overflow=False),
})
RESET_LIMIT_CASES.update({"link_reset_%d" % link:
                          (lambda b, slots, link=link: outage_case(b, slots, link, dead=False))
                          for link in range(LINKS)})

CASES.update(RESET_LIMIT_CASES)
CASES.update(__import__("bend_cases").BEND_CASES)


# ----------------------------------------------------------------------------
# Checks and main
# ----------------------------------------------------------------------------

class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


def data_indices(b):
    return list(range(b.warmup, len(b.plans) - TAIL_SLOTS))


def generate(name, variant, seed, slots, warmup):
    b = Builder(variant, seed, warmup)
    check = CASES[name](b, slots)
    case = b.build()
    case.comments = (["# case %s, variant %s, seed %d" % (name, variant, seed)]
                     + case.comments)
    if case.slots > 0x10000 and any(case.events):
        raise CaseError("event slot indices need fewer than 65537 slots")
    case.accesses = getattr(b, "accesses", [])
    case.tracks = b.tracks
    expectation = expect_case(case)
    check(expectation)
    return case, expectation


def main():
    parser = argparse.ArgumentParser(description="Write a stimulus case folder.")
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--variant", required=True, choices=("A", "B"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slots", type=int, default=None,
                        help="data slots after the warm-up (default per case)")
    parser.add_argument("--warmup", type=int, default=WARMUP_SLOTS)
    parser.add_argument("--threshold", type=int, default=None)
    parser.add_argument("--engine-enable", type=lambda text: int(text, 16), default=None)
    parser.add_argument("--link-enable", type=lambda text: int(text, 16), default=None)
    parser.add_argument("--bend-enable", type=int, choices=(0, 1), default=None,
                        help="BEND_CONTROL.enable written before the warm-up (default 1)")
    args = parser.parse_args()

    try:
        case, _ = generate(args.case, args.variant, args.seed, args.slots, args.warmup)
        overrides = (args.threshold, args.engine_enable, args.link_enable, args.bend_enable)
        if overrides != (None, None, None, None):
            if args.threshold is not None:
                case.threshold = args.threshold
            if args.engine_enable is not None:
                case.engine_enable = args.engine_enable
            if args.link_enable is not None:
                case.link_enable = args.link_enable
            if args.bend_enable is not None:
                case.bend_enable = args.bend_enable
            case.comments.append("# register settings overridden on the command line")
            expect_case(case)
    except (CaseError, ModelError) as error:
        print("generate.py: %s/%s: %s" % (args.case, args.variant, error), file=sys.stderr)
        return 1
    write_stimulus(args.out, case)
    write_accesses(args.out, case.accesses)
    if case.tracks:
        write_tracks(args.out, case.tracks)
    print("%s: %s variant %s, %d slots (warm-up %d)"
          % (args.out, args.case, case.variant, case.slots, case.warmup))
    return 0


if __name__ == "__main__":
    sys.exit(main())
