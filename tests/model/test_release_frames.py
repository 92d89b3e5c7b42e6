# =============================================================================
# test_release_frames.py : filter off against the frames of earlier releases
# =============================================================================

import functools

import pytest

from conftest import ROOT
import release_frames

# The release 1.4 model has no manual tap event (event bit 7), so it expects
# link 2 unmasked and complete where the case takes it out.
BEFORE_TAP_EVENT = {("manual_tap", "A"), ("manual_tap", "B")}


def digests(name):
    return release_frames.read_digests(ROOT / "model" / name)


RELEASE_1_4 = digests("release_1_4_frames.txt")
RELEASE_1_5 = digests("release_1_5_frames.txt")


@functools.lru_cache(maxsize=None)
def current(name, variant):
    return release_frames.current_digest(name, variant)


def test_digest_files_cover_every_case():
    cases = set(release_frames.all_cases())
    assert set(RELEASE_1_4) == cases
    assert set(RELEASE_1_5) == cases


@pytest.mark.parametrize("name, variant", [
    pytest.param(name, variant, marks=pytest.mark.xfail(strict=True, reason="no tap event in 1.4"))
    if (name, variant) in BEFORE_TAP_EVENT else (name, variant)
    for name, variant in sorted(RELEASE_1_4)])
def test_release_1_4_frames(name, variant):
    assert current(name, variant) == RELEASE_1_4[(name, variant)]


@pytest.mark.parametrize("name, variant", sorted(RELEASE_1_5))
def test_release_1_5_frames(name, variant):
    assert current(name, variant) == RELEASE_1_5[(name, variant)]
