import itertools
import json
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import acl_model  # noqa: E402
from acl_model import Classifier  # noqa: E402

CASES = ROOT / "tests" / "cases"
RESPONSES = {"OKAY": acl_model.OKAY, "SLVERR": acl_model.SLVERR}


def load(name):
    with open(CASES / name) as handle:
        return json.load(handle)


def number(text):
    return int(text, 0)


def run_steps(case):
    model = Classifier(case["entries"])
    for position, step in enumerate(case["steps"]):
        where = f"step {position}: {step}"
        if "note" in step:
            continue
        if "write" in step:
            response = model.write(number(step["write"]), number(step["data"]), number(step.get("strobe", "0xF")))
            assert response == RESPONSES[step.get("resp", "OKAY")], where
        elif "read" in step:
            response, data = model.read(number(step["read"]))
            assert response == RESPONSES[step.get("resp", "OKAY")], where
            assert data == number(step["data"]), f"{where} read {data:#010x}"
        elif "stage" in step:
            for index, word in enumerate(step["stage"]):
                assert model.write(acl_model.STAGING + 4 * index, number(word)) == acl_model.OKAY, where
        elif "idle" in step:
            for _ in range(step["idle"]):
                assert model.step(False) is None, where
        elif "key" in step:
            result = model.step(True, number(step["key"]), step["tag"])
            assert result.hit == bool(step["hit"]), where
            assert result.rule == step["rule"], f"{where} rule {result.rule}"
            assert result.action == number(step["action"]), f"{where} action {result.action:#010x}"
            assert result.tag == step["tag"], where
        elif "reset" in step:
            model.reset_core()
        elif "sensor_down" in step:
            model.sensor_down = step["sensor_down"]
        elif "sample" in step:
            model.sensor_sample(number(step["sample"]["temp"]), number(step["sample"]["volt"]))
        else:
            pytest.fail(f"unknown step {where}")
    return model


# sequences

@pytest.mark.parametrize("name", ["lookup.json", "loads.json", "ecc.json", "registers.json"])
def test_sequence(name):
    run_steps(load(name))


# sec-ded

SECDED = load("secded.json")


def test_columns_match_hand_list():
    assert list(acl_model.DATA_COLUMNS) == SECDED["columns"]


def test_columns_distinct_weight_three():
    columns = acl_model.DATA_COLUMNS
    assert len(columns) == 32
    assert len(set(columns)) == 32
    assert all(column.bit_count() == 3 for column in columns)
    assert all(column < 1 << acl_model.CHECK_BITS for column in columns)


@pytest.mark.parametrize("case", SECDED["encode"], ids=lambda case: case["data"])
def test_encode(case):
    word = acl_model.encode(number(case["data"]))
    assert word >> 32 == number(case["check"])
    assert word & 0xFFFFFFFF == number(case["data"])


@pytest.mark.parametrize("case", SECDED["decode"], ids=lambda case: case["word"])
def test_decode(case):
    status, data = acl_model.decode(number(case["word"]))
    assert status == case["status"]
    if "data" in case:
        assert data == number(case["data"])


@pytest.mark.parametrize("case", SECDED["encode"], ids=lambda case: case["data"])
def test_every_single_error_corrected(case):
    data = number(case["data"])
    word = acl_model.encode(data)
    for position in range(39):
        status, corrected = acl_model.decode(word ^ 1 << position)
        assert (status, corrected) == (acl_model.CORRECTED, data), f"bit {position}"


@pytest.mark.parametrize("case", SECDED["encode"], ids=lambda case: case["data"])
def test_every_double_error_detected(case):
    word = acl_model.encode(number(case["data"]))
    for first, second in itertools.combinations(range(39), 2):
        status, _ = acl_model.decode(word ^ 1 << first ^ 1 << second)
        assert status == acl_model.UNCORRECTABLE, f"bits {first} and {second}"


# counters and resets

def enabled_model_with_error():
    model = Classifier(8)
    model.write(acl_model.CONTROL, 1)
    for index, word in enumerate(acl_model.staging_words(acl_model.rule_row([acl_model.rule_word(True, [15] * 5)]))):
        model.write(acl_model.STAGING + 4 * index, word)
    model.write(acl_model.COMMIT, acl_model.commit_word(acl_model.OP_ROW_LOAD, 0, 8, 5))
    model.step(False)
    model.step(False)
    model.write(acl_model.ECC_INJECT, 0x84)
    model.write(acl_model.STAGING, 1)
    model.write(acl_model.COMMIT, acl_model.commit_word(acl_model.OP_ACTION_WRITE, 0, index=160))
    model.step(False)
    return model


def test_corrected_counter_saturates():
    model = enabled_model_with_error()
    for _ in range(0xFFFF + 2):
        assert model.step(True, 5).action == 1
    assert model.read(acl_model.ECC_CORRECTED) == (acl_model.OKAY, 0xFFFF)
    assert model.read(acl_model.ECC_LAST_INDEX) == (acl_model.OKAY, 0x800000A0)


def test_core_reset_abandons_pending_row():
    model = enabled_model_with_error()
    model.write(acl_model.COMMIT, acl_model.commit_word(acl_model.OP_ROW_LOAD, 1, 0, 3))
    model.step(False)
    abandoned = model.reset_core()
    assert abandoned is not None and abandoned.macro == 0 and abandoned.row == 3
    assert model.read(acl_model.STATUS) == (acl_model.OKAY, 0)
    assert model.macros[1][0][3] == 0
    assert model.step(True, 5) == acl_model.Result(False, 0, 0, 0)


def test_layout_functions_match_hand_rows():
    words = {
        1: acl_model.rule_word(True, [15, 9, 15, 15, 15]),
        2: acl_model.rule_word(False, [15] * 5),
        3: acl_model.rule_word(True, [0, 15, 15, 1, 15]),
        7: acl_model.rule_word(True, [0, 15, 15, 15, 15]),
    }
    row = acl_model.rule_row([words.get(position, 0) for position in range(12)])
    expected = [0xE7E00000, 0xFFFFFBFF, 0x000F1FF0, 0, 0xFF080000, 0x000000FF, 0, 0]
    assert acl_model.staging_words(row) == expected
    assert acl_model.commit_word(acl_model.OP_ROW_LOAD, 3, 7, 8) == 0x87D


@pytest.mark.parametrize("entries", [6, 10])
def test_codes_at_the_limits_of_e(entries):
    model = Classifier(entries)
    model.write(acl_model.CONTROL, 1)
    last = entries - 1
    for index, word in enumerate(acl_model.staging_words(acl_model.entry_row(5, 0xFF))):
        model.write(acl_model.STAGING + 4 * index, word)
    model.write(acl_model.COMMIT, acl_model.commit_word(acl_model.OP_ROW_LOAD, 0, last, 5))
    model.step(False)
    model.step(False)
    rules = [acl_model.rule_word(True, [15, 15, 15, 15, entries]), acl_model.rule_word(True, [15, 15, 15, 15, last])]
    for index, word in enumerate(acl_model.staging_words(acl_model.rule_row(rules))):
        model.write(acl_model.STAGING + 4 * index, word)
    model.write(acl_model.COMMIT, acl_model.commit_word(acl_model.OP_ROW_LOAD, 0, entries, 5))
    model.step(False)
    model.step(False)
    assert model.step(True, 5).rule == acl_model.rule_index(0, 5, 1)
    assert not model.step(True, 0x85).hit
    assert model.write(acl_model.COMMIT, acl_model.commit_word(acl_model.OP_ROW_LOAD, 0, entries + 3, 0)) == acl_model.SLVERR
    assert model.read(acl_model.INFO) == (acl_model.OKAY, 0x400 | entries)


# GROUP_OFF

def row_load(model, slice_index, macro, group, row):
    for index, word in enumerate(acl_model.staging_words(row)):
        assert model.write(acl_model.STAGING + 4 * index, word) == acl_model.OKAY
    assert model.write(acl_model.COMMIT, acl_model.commit_word(acl_model.OP_ROW_LOAD, slice_index, macro, group)) == acl_model.OKAY
    model.step(False)
    model.step(False)


def catch_all_model(entries, groups):
    model = Classifier(entries)
    model.write(acl_model.CONTROL, 1)
    for slice_index in range(acl_model.SLICES):
        for group in groups:
            row_load(model, slice_index, entries, group, acl_model.rule_row([acl_model.rule_word(True, [15] * 5)]))
            row_load(model, slice_index, entries + 1, group, 0)
            row_load(model, slice_index, entries + 2, group, acl_model.rule_row([]))
    return model


def key_for_groups(model, groups):
    key = 0
    for slice_index, group in enumerate(groups):
        for position, select in enumerate(model.selects[slice_index]):
            key &= ~(1 << select)
            key |= (group >> position & 1) << select
    return key


@pytest.mark.parametrize("entries", [6, 10])
@pytest.mark.parametrize("group", [0, 63])
def test_group_off_in_each_slice(entries, group):
    model = catch_all_model(entries, [group])
    for index, word in enumerate([0x03020100, 0x0504, 0x09080706, 0x0B0A, 0x0F0E0D0C, 0x1110, 0x15141312, 0x1716]):
        model.write(acl_model.EXTRACT + 4 * index, word)
    key = key_for_groups(model, [group] * acl_model.SLICES)
    last = entries + 2
    for off in range(acl_model.SLICES + 1):
        if off < acl_model.SLICES:
            row_load(model, off, last, group, acl_model.rule_row([], group_off=True))
        result = model.step(True, key)
        if off < acl_model.SLICES - 1:
            assert result.hit and result.rule == acl_model.rule_index(off + 1, group, 0)
        else:
            assert result == acl_model.Result(False, 0, 0, 0)
    row_load(model, 2, last, group, acl_model.rule_row([]))
    assert model.step(True, key).rule == acl_model.rule_index(2, group, 0)


def test_group_off_leaves_other_groups():
    model = catch_all_model(8, [5, 6])
    row_load(model, 0, 10, 5, acl_model.rule_row([], group_off=True))
    assert not model.group_off(0, 6)
    assert model.slice_match(0, key_for_groups(model, [6]))[1] == 0
    assert model.slice_match(0, key_for_groups(model, [5]))[1] is None


def test_group_off_from_staging_left_by_an_entry_row():
    model = catch_all_model(8, [9])
    key = key_for_groups(model, [9] * acl_model.SLICES)
    row_load(model, 0, 3, 9, acl_model.entry_row(0, 1 << 127))
    assert model.staging[7] >> 31 == 1
    for group_off in (False, True, False):
        row_load(model, 0, 10, 9, acl_model.rule_row([], group_off))
        assert model.staging[7] == (0x80000000 if group_off else 0)
        assert model.step(True, key).rule == acl_model.rule_index(1 if group_off else 0, 9, 0)


def test_last_rule_row_clears_the_unused_bits():
    row = (1 << 256) - 1
    assert acl_model.last_rule_row(row, False) == (1 << 168) - 1
    assert acl_model.last_rule_row(row, True) == (1 << 168) - 1 | 1 << 255
    assert acl_model.staging_words(acl_model.last_rule_row(0, True))[5:] == [0, 0, 0x80000000]


# ALARM_SEEN

def alarm_seen(model):
    response, value = model.read(acl_model.SENSOR_STATUS)
    assert response == acl_model.OKAY
    return value >> acl_model.ALARM_SEEN_BIT & 1


def test_alarm_seen_set_held_and_cleared():
    model = Classifier(8)
    assert model.read(acl_model.SENSOR_STATUS) == (acl_model.OKAY, 0)
    model.core_cycle(True)
    assert model.read(acl_model.SENSOR_STATUS) == (acl_model.OKAY, 0x5)
    for _ in range(3):
        model.core_cycle(False)
    assert model.read(acl_model.SENSOR_STATUS) == (acl_model.OKAY, 0x4)
    assert model.core_cycle(False, (acl_model.SENSOR_STATUS, 0)) == acl_model.OKAY
    assert alarm_seen(model) == 0
    model.core_cycle(True)
    assert model.core_cycle(False, (acl_model.SENSOR_STATUS, 0xFFFFFFFF)) == acl_model.OKAY
    assert model.read(acl_model.SENSOR_STATUS) == (acl_model.OKAY, 0)


def test_alarm_seen_clear_wins_over_set():
    model = Classifier(8)
    model.core_cycle(True)
    assert model.core_cycle(True, (acl_model.SENSOR_STATUS, 0x4)) == acl_model.OKAY
    assert alarm_seen(model) == 0
    model.core_cycle(False)
    assert alarm_seen(model) == 0
    model.core_cycle(True)
    assert alarm_seen(model) == 1


def test_alarm_seen_refused_writes_keep_it():
    model = Classifier(8)
    model.core_cycle(True)
    model.core_cycle(False)
    assert model.core_cycle(False, (acl_model.SENSOR_STATUS, 0, 0x1)) == acl_model.SLVERR
    assert model.core_cycle(False, (0x408C, 0)) == acl_model.SLVERR
    model.sensor_down = True
    assert model.core_cycle(False, (acl_model.SENSOR_STATUS, 0)) == acl_model.SLVERR
    assert model.read(acl_model.SENSOR_STATUS) == (acl_model.SLVERR, 0)
    assert model.read(0x408C) == (acl_model.SLVERR, 0)
    model.sensor_down = False
    assert alarm_seen(model) == 1
    assert model.write(acl_model.SENSOR_STATUS | 0x3, 0) == acl_model.OKAY
    assert alarm_seen(model) == 0


def test_alarm_seen_core_reset():
    model = Classifier(8)
    model.core_cycle(True)
    model.core_cycle(False)
    model.reset_core()
    assert alarm_seen(model) == 0
