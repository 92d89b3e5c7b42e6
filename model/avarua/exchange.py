# ============================================================================
# exchange.py : case folder files shared with the testbench
# ============================================================================

import os
from dataclasses import dataclass

from .bend import RegisterWrite
from .formats import FRAME_WORDS
from .geometry import ModelError
from .model import Case
from .router import LINKS

OUTPUT_LINKS = 2


# ----------------------------------------------------------------------------
# Hex files
# ----------------------------------------------------------------------------

def read_hex(path, digits, count=None):
    if not os.path.isfile(path):
        raise ModelError("missing file %s" % path)
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if len(text) != digits or any(ch not in "0123456789abcdef" for ch in text):
                raise ModelError("%s line %d: %r is not %d lowercase hex digits"
                                 % (path, number, text, digits))
            values.append(int(text, 16))
    if count is not None and len(values) != count:
        raise ModelError("%s holds %d values, %d expected" % (path, len(values), count))
    return values


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


# ----------------------------------------------------------------------------
# case.txt
# ----------------------------------------------------------------------------

CASE_KEYS = ("variant", "slots", "first_slot", "threshold", "engine_enable", "link_enable",
             "warmup", "bend_enable")


def read_case_text(path):
    if not os.path.isfile(path):
        raise ModelError("missing file %s" % path)
    settings, comments = {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("#"):
                comments.append(text)
                continue
            parts = text.split()
            if len(parts) != 2 or parts[0] not in CASE_KEYS:
                raise ModelError("%s line %d: cannot read %r" % (path, number, text))
            settings[parts[0]] = parts[1]
    missing = [key for key in CASE_KEYS if key not in settings]
    if missing:
        raise ModelError("%s lacks %s" % (path, ", ".join(missing)))
    if settings["variant"] not in ("A", "B"):
        raise ModelError("%s: variant %s" % (path, settings["variant"]))
    if settings["bend_enable"] not in ("0", "1"):
        raise ModelError("%s: bend_enable %s" % (path, settings["bend_enable"]))
    return settings, comments


def write_case_text(path, case):
    lines = list(case.comments)
    lines += ["variant %s" % case.variant, "slots %d" % case.slots,
              "first_slot %d" % case.first_slot, "threshold %d" % case.threshold,
              "engine_enable %x" % case.engine_enable, "link_enable %x" % case.link_enable,
              "warmup %d" % case.warmup, "bend_enable %d" % case.bend_enable]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# register_writes.txt
# ----------------------------------------------------------------------------

REGISTER_WRITES = "register_writes.txt"


def read_register_writes(path):
    if not os.path.isfile(path):
        raise ModelError("missing file %s" % path)
    writes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            try:
                index, cycle, address, data = text.split()
                write = RegisterWrite(int(index), int(cycle), int(address, 16), int(data, 16))
            except ValueError:
                raise ModelError("%s line %d: cannot read %r" % (path, number, text)) from None
            writes.append(write)
    return writes


def write_register_writes(path, writes):
    lines = ["# slot index, core cycle (0 to 62) from which the register holds the",
             "# value, register address, data"]
    lines += ["%d %d %04x %08x" % (write.index, write.cycle, write.address, write.data)
              for write in writes]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# stim_tracks.txt
# ----------------------------------------------------------------------------

TRACKS = "stim_tracks.txt"


@dataclass(frozen=True)
class TrackTruth:
    index: int             # case slot index
    number: int            # track of the slot
    rho: float             # 1/cm
    phi_t: float           # rad
    z_t: float             # cm
    stubs: tuple           # stub indices, link * 34 + word position


def read_tracks(path):
    if not os.path.isfile(path):
        raise ModelError("missing file %s" % path)
    found = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            try:
                index, track, rho, phi_t, z_t, stubs = text.split()
                found.append(TrackTruth(int(index), int(track), float(rho), float(phi_t),
                                        float(z_t), tuple(int(stub) for stub in stubs.split(","))))
            except ValueError:
                raise ModelError("%s line %d: cannot read %r" % (path, number, text)) from None
    return found


def write_tracks(folder, tracks):
    lines = ["# slot index, track, rho (1/cm), phi_T (rad), z_T (cm), stub indices"]
    lines += ["%d %d %.9e %.9e %.4f %s" % (track.index, track.number, track.rho, track.phi_t,
                                            track.z_t, ",".join(str(stub) for stub in track.stubs))
              for track in tracks]
    with open(os.path.join(folder, TRACKS), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Whole folder
# ----------------------------------------------------------------------------

def read_case(folder):
    settings, comments = read_case_text(os.path.join(folder, "case.txt"))
    slots = int(settings["slots"])
    words = read_hex(os.path.join(folder, "stim_words.hex"), 12, slots * LINKS * FRAME_WORDS)
    control = read_hex(os.path.join(folder, "stim_control.hex"), 8, slots * LINKS)
    events = read_hex(os.path.join(folder, "stim_events.hex"), 8, slots)
    return Case(
        variant=settings["variant"], slots=slots, first_slot=int(settings["first_slot"]),
        threshold=int(settings["threshold"]), engine_enable=int(settings["engine_enable"], 16),
        link_enable=int(settings["link_enable"], 16), warmup=int(settings["warmup"]),
        words=[[words[(index * LINKS + link) * FRAME_WORDS:(index * LINKS + link + 1) * FRAME_WORDS]
                for link in range(LINKS)] for index in range(slots)],
        control=[control[index * LINKS:(index + 1) * LINKS] for index in range(slots)],
        events=events, comments=comments, bend_enable=int(settings["bend_enable"]),
        register_writes=read_register_writes(os.path.join(folder, REGISTER_WRITES)))


def write_stimulus(folder, case):
    os.makedirs(folder, exist_ok=True)
    write_case_text(os.path.join(folder, "case.txt"), case)
    write_hex(os.path.join(folder, "stim_words.hex"),
              [word for slot in case.words for frame in slot for word in frame], 12)
    write_hex(os.path.join(folder, "stim_control.hex"),
              [word for slot in case.control for word in slot], 8)
    write_hex(os.path.join(folder, "stim_events.hex"), case.events, 8)
    write_register_writes(os.path.join(folder, REGISTER_WRITES), case.register_writes)


def read_output_words(path, slots):
    words = read_hex(path, 12, slots * OUTPUT_LINKS * FRAME_WORDS)
    return [[words[(index * OUTPUT_LINKS + link) * FRAME_WORDS:
                   (index * OUTPUT_LINKS + link + 1) * FRAME_WORDS]
             for link in range(OUTPUT_LINKS)] for index in range(slots)]
