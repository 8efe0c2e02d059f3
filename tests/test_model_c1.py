# =============================================================================
# test_model_c1.py
# Tests of the revision C1 reference model's counter reads
# =============================================================================

import importlib.util
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT      = Path(__file__).resolve().parent.parent
PATCHES   = [ROOT / "eco" / revision / "model.patch" for revision in ("b1", "c0", "c1")]
INTERFACE = ROOT / "doc" / "interface.rst"
COUNTERS  = {0x0030: "COLUMNS", 0x0034: "STRINGS", 0x0038: "BYTES_IN", 0x003C: "BYTES_OUT", 0x0040: "ESCAPES"}


# -----------------------------------------------------------------------------
# Patched model
# -----------------------------------------------------------------------------
@pytest.fixture(scope="module")
def model(tmp_path_factory):
    # B1's, C0's and C1's patches go onto a copy of the released model in that
    # order, exactly as make applies them. C0 has no model patch, since its
    # function is B1's.
    folder = tmp_path_factory.mktemp("c1")
    shutil.copytree(ROOT / "model", folder / "model")
    for patch in PATCHES:
        if not patch.exists():
            continue
        result = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(folder)],
                                stdin=patch.open("rb"), capture_output=True, text=True)
        assert result.returncode == 0, result.stdout + result.stderr
        assert "offset" not in result.stdout and "fuzz" not in result.stdout, result.stdout

    spec = importlib.util.spec_from_file_location("sce_model_c1", folder / "model" / "sce_model.py")
    module = importlib.util.module_from_spec(spec)
    sys.modules[spec.name] = module
    spec.loader.exec_module(module)
    return module


def busy_outputs(model):
    # Counts that differ from each other and from 0, one of them past the wrap
    return model.Outputs(m_code=[], m_len=[], columns=3, strings=41, bytes_in=(1 << 32) + 900,
                         bytes_out=612, escapes=17)


# -----------------------------------------------------------------------------
# Identification
# -----------------------------------------------------------------------------
def test_id_low_byte_alone_changes(model):
    assert model.BLOCK_ID == 0x5CE00102
    assert model.BLOCK_ID >> 8 == 0x5CE001


def test_id_matches_the_interface_table(model):
    rows = re.findall(r"^C1\s+(0x[0-9A-F]{8})\s*$", INTERFACE.read_text(), re.MULTILINE)
    assert rows == ["0x%08X" % model.BLOCK_ID]


# -----------------------------------------------------------------------------
# Outcomes of one counter read
# -----------------------------------------------------------------------------
def test_counter_addresses(model):
    assert model.COUNTER_ADDRESSES == COUNTERS


@pytest.mark.parametrize("address", sorted(COUNTERS))
def test_read_started_in_reset_returns_zero_without_error(model, address):
    read = model.counter_read(address, busy_outputs(model), in_reset_at_start=True)
    assert read == model.Read(0, False)


@pytest.mark.parametrize("address", sorted(COUNTERS))
def test_read_sent_to_the_core_and_met_by_a_reset(model, address):
    read = model.counter_read(address, busy_outputs(model), in_reset_at_start=False, reset_before_answer=True)
    assert read == model.Read(0, True)


@pytest.mark.parametrize("address", sorted(COUNTERS))
def test_read_answered_by_the_core(model, address):
    outputs = busy_outputs(model)
    read = model.counter_read(address, outputs, in_reset_at_start=False)
    assert read == model.Read(model.counter_reads(outputs)[COUNTERS[address]], False)
    assert read.data < 1 << 32


@pytest.mark.parametrize("address", [0x0000, 0x0008, 0x002C, 0x0044, 0x0050, 0x00C0])
def test_other_addresses_are_not_counter_reads(model, address):
    with pytest.raises(model.ProtocolError):
        model.counter_read(address, busy_outputs(model), in_reset_at_start=True)


# -----------------------------------------------------------------------------
# Window at the assertion of core_rst_n
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("late", [False, True])
@pytest.mark.parametrize("first_sample", range(-2, 7))
def test_outcome_by_first_sample(model, first_sample, late):
    # interface specification, section 7.2: a read first sampled at edge 2 or
    # later (3 when late) returns 0 without RESET_ERROR one edge later, and an
    # earlier one that the core has not answered ends with RESET_ERROR at edge
    # 3 (4 when late)
    read, acknowledge = model.counter_read_at_assertion(first_sample, late=late)
    bound = 3 if late else 2
    if first_sample >= bound:
        assert read == model.Read(0, False)
        assert acknowledge == first_sample + 1
    else:
        assert read == model.Read(0, True)
        assert acknowledge == bound + 1


@pytest.mark.parametrize("late", [False, True])
def test_both_outcomes_end_at_the_same_edge(model, late):
    last_error = model.counter_read_at_assertion(1 + int(late), late=late)
    first_local = model.counter_read_at_assertion(2 + int(late), late=late)
    assert last_error[0].reset_error and not first_local[0].reset_error
    assert last_error[1] == first_local[1]


@pytest.mark.parametrize("late", [False, True])
@pytest.mark.parametrize("edge", range(0, 7))
def test_status_read_at_the_same_edge_tells_the_outcome(model, edge, late):
    read, _acknowledge = model.counter_read_at_assertion(edge, late=late)
    assert read.reset_error == (not model.port_in_reset(edge, late=late))


# -----------------------------------------------------------------------------
# Release of core_rst_n
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("late, last_in_reset", [(False, 1), (True, 2)])
def test_level_after_release(model, late, last_in_reset):
    # interface specification, section 4.3: CORE_IN_RESET falls after cfg_clk
    # edge 2, or 3 when the release lies late in the cycle
    for edge in range(0, 6):
        assert model.port_in_reset(edge, asserted=False, late=late) == (edge <= last_in_reset)


def test_no_counter_read_after_release_ends_with_error(model):
    outputs = model.Outputs(m_code=[], m_len=[])
    for edge in range(1, 6):
        in_reset = model.port_in_reset(edge, asserted=False)
        read = model.counter_read(0x0040, outputs, in_reset_at_start=in_reset)
        assert read == model.Read(0, False)
