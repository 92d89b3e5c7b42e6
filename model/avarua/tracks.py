# ============================================================================
# tracks.py : stubs of tracks from physics parameters
# ============================================================================

import math
from dataclasses import dataclass

from .bend import track_bend
from .formats import Stub
from .geometry import B_TESLA, PHI_UNIT, R_UNIT, T_CM, Z_UNIT

# ----------------------------------------------------------------------------
# Detector layout used by the stimulus
# ----------------------------------------------------------------------------

# Barrel layers 0 to 5 sit at fixed radii. Layers 6 and 7 exist in variant B
# only and are taken as disks at fixed |z|, so their stubs lie wherever the
# track crosses the disk between 23 and 108 cm.
LAYER_RADII_CM = (23.0, 36.0, 51.0, 69.0, 89.0, 108.0)
DISK_Z_CM      = (130.0, 160.0)
R_LOW_CM       = 23.0
R_HIGH_CM      = 108.0
Z_FIELD_CM     = 255.0


@dataclass(frozen=True)
class Track:
    pt: float          # GeV
    charge: int        # +1 or -1
    phi0: float        # rad, from the sector centre
    z0: float          # cm
    eta: float

    @property
    def rho(self):
        """1/(2R) in 1/cm, signed as in phi_T = phi_S - r_T * rho."""
        return 0.3 * B_TESLA * self.charge / (2.0 * self.pt) / 100.0

    @property
    def cot_theta(self):
        return math.sinh(self.eta)

    def phi_at(self, r_cm):
        return self.phi0 + math.asin(r_cm * self.rho)

    def z_at(self, r_cm):
        return self.z0 + r_cm * self.cot_theta

    @property
    def phi_t(self):
        return self.phi_at(T_CM)

    @property
    def z_t(self):
        return self.z_at(T_CM)


def track_from_bin(rho, phi_t, z_t, z0=0.0):
    """Track with the given curvature, phi and z at T = 58 cm."""
    charge = 1 if rho >= 0 else -1
    pt = 0.3 * B_TESLA / (2.0 * max(abs(rho), 1e-9) * 100.0)
    phi0 = phi_t - math.asin(T_CM * charge * 0.3 * B_TESLA / (2.0 * pt) / 100.0)
    eta = math.asinh((z_t - z0) / T_CM)
    return Track(pt=pt, charge=charge, phi0=phi0, z0=z0, eta=eta)


# ----------------------------------------------------------------------------
# Quantization
# ----------------------------------------------------------------------------

def quantize(r_cm, phi, z_cm, layer, rho=None, spread=0.0, bend=0):
    """Stub word fields; a track stub (rho given) gets the bend of its module."""
    r_t = round((r_cm - T_CM) / R_UNIT)
    if rho is not None:
        bend = track_bend(layer, r_t, r_cm, rho, spread)
    return Stub(r=r_t, phi=round(phi / PHI_UNIT), z=round(z_cm / Z_UNIT), layer=layer,
                bend=bend, ps=int(r_cm < 60.0))


def layer_crossing(track, layer):
    """(r, z) of the track on a layer, or None outside the stub range."""
    if layer < len(LAYER_RADII_CM):
        r_cm = LAYER_RADII_CM[layer]
    else:
        if abs(track.cot_theta) < 1e-6:
            return None
        disk = math.copysign(DISK_Z_CM[layer - len(LAYER_RADII_CM)], track.cot_theta)
        r_cm = (disk - track.z0) / track.cot_theta
    if not R_LOW_CM <= r_cm <= R_HIGH_CM:
        return None
    z_cm = track.z_at(r_cm)
    if abs(z_cm) > Z_FIELD_CM:
        return None
    return r_cm, z_cm


def track_stubs(track, layers, spread=lambda: 0.0):
    """(layer, Stub) for every layer the track crosses inside the range.

    spread: source of the bend error e of each stub, in strips.
    """
    stubs = []
    for layer in layers:
        crossing = layer_crossing(track, layer)
        if crossing is None:
            continue
        r_cm, z_cm = crossing
        stubs.append((layer, quantize(r_cm, track.phi_at(r_cm), z_cm, layer, track.rho,
                                      spread())))
    return stubs


def stub_at(track, r_cm, layer, spread=0.0):
    """Stub of the track at an explicit radius."""
    return quantize(r_cm, track.phi_at(r_cm), track.z_at(r_cm), layer, track.rho, spread)
