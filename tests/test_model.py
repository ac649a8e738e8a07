import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import xc_model as xm  # noqa: E402
from make_signature import run as signature_run  # noqa: E402


def h_normal(pointer, flag=0b0110):
    return (flag << 4) | (pointer >> 8), pointer & 0xFF


def warm_norm(pointer):
    state = xm.Interpreter()
    for _ in range(3):
        state.walk(*h_normal(pointer))
    return state


# INTERPRETER RULES

def test_reset_state_is_lop():
    state = xm.Interpreter()
    assert (state.state, state.pointer, state.age) == (xm.LOP, 0, 0)
    assert state.word() == 0x2


def test_three_equal_pointers_give_norm_with_event():
    state = xm.Interpreter()
    assert not state.walk(*h_normal(500))
    assert not state.walk(*h_normal(500))
    assert state.walk(*h_normal(500))
    assert (state.state, state.pointer, state.age) == (xm.NORM, 500, 0)


def test_candidate_restarts_on_other_value():
    state = xm.Interpreter()
    state.walk(*h_normal(10))
    state.walk(*h_normal(10))
    state.walk(*h_normal(11))
    assert state.state == xm.LOP
    state.walk(*h_normal(11))
    assert state.walk(*h_normal(11))
    assert state.pointer == 11


def test_increment_and_decrement():
    state = warm_norm(100)
    assert state.walk(*h_normal(100 ^ xm.I_BITS))
    assert state.pointer == 101
    assert state.walk(*h_normal(101 ^ xm.D_BITS))
    assert state.pointer == 100


def test_increment_wraps_at_782():
    state = warm_norm(782)
    assert state.walk(*h_normal(782 ^ xm.I_BITS))
    assert state.pointer == 0


def test_ndf_enabled_takes_new_pointer_at_once():
    state = warm_norm(100)
    assert state.walk(*h_normal(321, flag=0b1001))
    assert state.pointer == 321
    # one bit error in the NDF field still counts as enabled
    assert state.walk(*h_normal(322, flag=0b1011))
    assert state.pointer == 322


def test_ais_after_three_frames():
    state = warm_norm(100)
    state.walk(0xFF, 0xFF)
    state.walk(0xFF, 0xFF)
    assert state.state == xm.NORM
    state.walk(0xFF, 0xFF)
    assert state.state == xm.AIS


def test_lop_after_eight_invalid_frames():
    state = warm_norm(100)
    for _ in range(7):
        state.walk(0x00, 0x00)
    assert state.state == xm.NORM
    state.walk(0x00, 0x00)
    assert state.state == xm.LOP
    state.walk(0x00, 0x00)
    assert state.state == xm.LOP


def test_out_of_range_value_is_invalid():
    state = warm_norm(100)
    state.walk(*h_normal(100 ^ 0x300))
    assert state.invalid_count == 1
    assert state.pointer == 100


@pytest.mark.parametrize("flag", [0b1110, 0b0010, 0b0100, 0b0111])
def test_normal_ndf_with_one_bit_error_still_carries_an_increment(flag):
    state = warm_norm(100)
    assert state.walk(*h_normal(100 ^ xm.I_BITS, flag=flag))
    assert state.pointer == 101


@pytest.mark.parametrize("flag", [0b0001, 0b1101, 0b1011, 0b1000])
def test_enabled_ndf_with_one_bit_error_takes_the_pointer(flag):
    state = warm_norm(100)
    assert state.walk(*h_normal(400, flag=flag))
    assert (state.state, state.pointer, state.age) == (xm.NORM, 400, 0)


@pytest.mark.parametrize("flag", [0b0000, 0b1111, 0b0101, 0b1010, 0b0011, 0b1100])
def test_ndf_with_two_bit_errors_is_invalid_and_leads_to_lop(flag):
    state = warm_norm(100)
    for frame in range(7):
        assert not state.walk(*h_normal(100 ^ xm.I_BITS, flag=flag))
        assert (state.state, state.pointer, state.invalid_count) == (xm.NORM, 100, frame + 1)
    state.walk(*h_normal(100 ^ xm.I_BITS, flag=flag))
    assert state.state == xm.LOP


def test_normal_ndf_with_one_bit_error_leaves_lop_after_three_frames():
    state = xm.Interpreter()
    state.walk(*h_normal(250, flag=0b0111))
    state.walk(*h_normal(250, flag=0b0111))
    assert state.walk(*h_normal(250, flag=0b0111))
    assert (state.state, state.pointer) == (xm.NORM, 250)


def test_event_age_saturates_at_three():
    state = warm_norm(100)
    ages = []
    for _ in range(5):
        state.walk(*h_normal(100))
        ages.append(state.age)
    assert ages == [1, 2, 3, 3, 3]


# J1 POSITION

@pytest.mark.parametrize("pointer, group", [(0, 273), (4, 277), (86, 359), (87, 363), (173, 449), (174, 453),
                                            (521, 809), (522, 810 + 3), (608, 810 + 89), (782, 810 + 269)])
def test_j1_group(pointer, group):
    assert xm.j1_group(pointer) == group


def test_j1_in_next_frame_is_placed_in_rows_0_to_2():
    path = xm.Path("norm", key=7, pointer=700)
    group = xm.j1_group(700) - xm.GROUPS
    assert 0 <= group < 270
    assert xm.ingress_byte(path, 5, group) == xm.j1_byte(7, 4)


def test_increment_frame_carries_stuff_byte_and_moves_j1():
    path = xm.Path("norm", key=9, pointer=100)
    path.actions[3] = ("inc", 0)
    assert xm.h_bytes(path, 3) == h_normal(100 ^ xm.I_BITS)
    assert xm.ingress_byte(path, 3, 273) == 0x00
    assert xm.ingress_byte(path, 3, xm.j1_group(101)) == xm.j1_byte(9, 3)
    assert xm.h_bytes(path, 4) == h_normal(101)


# COMMIT ELIGIBILITY

def connected_model(pointers):
    stimulus = xm.Stimulus()
    for slot, pointer in pointers.items():
        stimulus.set(slot, "norm", 100 + slot, pointer)
    model = xm.XcModel(sessions=4, stimulus=stimulus)
    return model


def run_frames(model, first, last, ops_by_frame=None):
    for frame in range(first, last + 1):
        ops = (ops_by_frame or {}).get(frame, [])
        model.run_frame(frame, ops)


def test_commit_waits_for_four_walks_and_source_age():
    model = connected_model({3: 200})
    ops = {1: [(20, "write", 0x400, 3), (21, "write", 0x008, 1)]}
    run_frames(model, 1, 7, ops)
    assert [outcome["frame"] for outcome in model.outcomes] == [6]
    assert model.active[0] == 3
    assert model.read(0x018)[0] == (1 << 8) | (1 << 16)


def test_disconnect_only_waits_for_warm_interpreter():
    model = connected_model({})
    ops = {1: [(20, "write", 0x400, 200), (21, "write", 0x008, 1)]}
    run_frames(model, 1, 5, ops)
    assert [outcome["frame"] for outcome in model.outcomes] == [4]


def test_lop_source_becomes_code_255():
    model = connected_model({})
    ops = {1: [(20, "write", 0x400, 7), (21, "write", 0x008, 1)]}
    run_frames(model, 1, 6, ops)
    assert model.active[0] == 255
    assert model.read(0x800)[0] == 255


def test_timeout_write_backs_stay_out_of_standby_until_the_swap():
    model = connected_model({3: 200, 4: 300, 5: 400})
    model.stimulus.paths[4].actions[10] = ("inc", 0)
    ops = {1: [(20, "write", 0x400, 3), (20, "write", 0x404, 5), (21, "write", 0x008, 1)],
           10: [(20, "write", 0x00C, 0), (20, "write", 0x400, 4), (20, "write", 0x404, 7),
                (21, "write", 0x008, 1)]}
    run_frames(model, 1, 10, ops)
    assert [outcome["frame"] for outcome in model.outcomes] == [6, 10]
    assert model.outcomes[1]["moved"] == {1}

    # slot 0 left behind (source 4 justified in frame 10), slot 1 onto source 7 in LOP
    assert [model.read(0x400)[0], model.read(0x404)[0]] == [4, 7]
    assert [model.read(0x800)[0], model.read(0x804)[0]] == [3, 5]

    model.run_frame(11)
    assert [model.read(0x800)[0], model.read(0x804)[0]] == [3, 255]
    assert [model.read(0x400)[0], model.read(0x404)[0]] == [3, 255]
    assert model.read(0x010)[0] & 0x3 == 0x3
    assert model.read(0x018)[0] == 1 << 8


def test_refused_writes_while_pending():
    model = connected_model({})
    assert model.write(0x008, 1) is False
    assert model.write(0x400, 5) is True
    assert model.write(0x100, 0x105) is True
    assert model.write(0x008, 1) is True
    assert model.write(0x014, 1) is False


def test_session_arm_rejects_slot_144():
    model = connected_model({})
    assert model.write(0x100, 0x100 | 144) is True
    assert model.write(0x100, 144) is False


def test_justified_source_is_not_eligible_for_three_frames():
    model = connected_model({3: 200, 4: 300})
    model.stimulus.paths[4].actions[8] = ("inc", 0)
    ops = {1: [(20, "write", 0x400, 3), (21, "write", 0x008, 1)],
           8: [(20, "write", 0x400, 4), (21, "write", 0x008, 1)]}
    run_frames(model, 1, 12, ops)
    assert [outcome["frame"] for outcome in model.outcomes] == [6, 11]
    assert model.outcomes[1]["insert"][0] == (0x90 | (301 >> 8), 301 & 0xFF)


def test_equal_pointer_move_sends_no_ndf():
    model = connected_model({3: 200, 4: 200})
    ops = {1: [(20, "write", 0x400, 3), (21, "write", 0x008, 1)],
           10: [(20, "write", 0x400, 4), (21, "write", 0x008, 1)]}
    run_frames(model, 1, 11, ops)
    assert model.outcomes[1]["frame"] == 10
    assert model.outcomes[1]["insert"] == {}


def test_session_ready_after_three_counted_frames():
    model = connected_model({3: 400})
    model.stimulus.paths[4] = xm.Path("norm", key=103, pointer=400, toh=0x5004)
    ops = {1: [(20, "write", 0x400, 3), (21, "write", 0x008, 1)],
           7: [(20, "write", 0x400, 4), (21, "write", 0x100, 0x100)]}
    run_frames(model, 1, 7, ops)
    counts = []
    for frame in range(8, 12):
        model.run_frame(frame)
        counts.append(model.sessions[0].count)
    assert counts == [1, 2, 3, 3]
    assert model.read(0x100)[0] & 0x3FFF == 0x0 | (1 << 8) | (1 << 9) | (3 << 10) | (1 << 13)


def test_session_with_different_j1_never_ready():
    model = connected_model({3: 400, 4: 400})
    ops = {1: [(20, "write", 0x400, 3), (21, "write", 0x008, 1)],
           7: [(20, "write", 0x400, 4), (21, "write", 0x100, 0x100)]}
    run_frames(model, 1, 11, ops)
    assert model.sessions[0].count == 0


def test_signature_scenario_commits_at_frames_7_and_11():
    model, signatures, _ = signature_run()
    assert [outcome["frame"] for outcome in model.outcomes] == [6, 10]
    assert model.outcomes[1]["moved"] == {5, 9, 10, 12, 30, 31, 32}
    assert set(model.outcomes[1]["insert"]) == {5, 10, 30, 32}
    assert signatures[11][5][1:] == (0x90 | (300 >> 8), 300 & 0xFF)
    assert signatures[11][110][0] == signatures[6][110][0]


def test_signature_file_matches_model(tmp_path):
    import make_signature

    written = tmp_path / "signature.hex"
    sys.argv = ["make_signature.py", str(written)]
    make_signature.main()
    committed = Path(__file__).resolve().parent / "cases" / "xc_signature.hex"
    assert written.read_text() == committed.read_text()


def session_model(copy_b_setup):
    """Session 0 on egress slot 0, copy A on slot 3 and copy B on slot 4, both at pointer 400."""
    model = connected_model({3: 400})
    copy_b = xm.Path("norm", key=103, pointer=400, toh=0x5004)
    copy_b_setup(copy_b)
    model.stimulus.paths[4] = copy_b
    ops = {1: [(20, "write", 0x400, 3), (21, "write", 0x008, 1)],
           7: [(20, "write", 0x400, 4), (21, "write", 0x100, 0x100)]}
    run_frames(model, 1, 7, ops)
    counts = []
    for frame in range(8, 14):
        model.run_frame(frame)
        counts.append(model.sessions[0].count)
    return counts


def test_session_copies_agreeing_only_at_j1_become_ready():
    def setup(path):
        path.key = 999
        path.j1_key = 103

    assert session_model(setup) == [1, 2, 3, 3, 3, 3]


def test_session_copies_differing_only_at_j1_never_count():
    def setup(path):
        path.j1_errors = set(range(7, 14))

    assert session_model(setup) == [0] * 6


def test_session_counts_after_j1_mismatch_ends():
    def setup(path):
        path.j1_errors = {7, 8}

    assert session_model(setup) == [0, 0, 1, 2, 3, 3]


def test_session_not_counted_while_copy_in_ais():
    def setup(path):
        for frame in (4, 5, 6):
            path.h_override[frame] = (0xFF, 0xFF)

    assert session_model(setup) == [0, 0, 1, 2, 3, 3]


def test_missing_sys_frame_changes_nothing_once_aligned():
    def run(missing):
        model = connected_model({3: 200})
        ops = {1: [(20, "write", 0x400, 3), (21, "write", 0x008, 1)]}
        model.run_frame(0, sys_frame=False)
        signatures = []
        for frame in range(1, 9):
            _, signature = model.run_frame(frame, ops.get(frame, []), sys_frame=frame != missing,
                                           signature_slots=(0,))
            signatures.append(signature[0])
        return signatures, model.read(0xC0C)

    assert run(missing=5) == run(missing=None)


def test_no_alignment_without_sys_frame():
    model = connected_model({3: 200})
    model.run_frame(0, sys_frame=False)
    model.run_frame(1, sys_frame=False)
    assert model.walks == 0
    assert model.read(0x010)[0] & (1 << 8) == 0


# SESSION-READY STATUS

def ready_model():
    """Session 0 on egress slot 0 and session 1 on egress slot 1, both copies at pointer 400,
    armed in frame 7, so both become ready in frame 10."""
    stimulus = xm.Stimulus()
    for slot in (3, 5):
        stimulus.set(slot, "norm", 100 + slot, 400)
    stimulus.paths[4] = xm.Path("norm", key=103, pointer=400, toh=0x5004)
    stimulus.paths[6] = xm.Path("norm", key=105, pointer=400, toh=0x5006)
    model = xm.XcModel(sessions=4, stimulus=stimulus)
    ops = {1: [(20, "write", 0x400, 3), (20, "write", 0x404, 5), (21, "write", 0x008, 1)],
           7: [(20, "write", 0x400, 4), (20, "write", 0x404, 6),
               (21, "write", 0x100, 0x100), (22, "write", 0x104, 0x101)]}
    run_frames(model, 1, 7, ops)
    model.write(0x010, 0x1)
    return model


def status(model):
    return model.read(0x010)[0] & 0xF


def test_id_reads_release_1_2():
    model = xm.XcModel(sessions=4)
    assert model.read(0x000) == (0x58430103, False)
    assert model.write(0x000, 0) is True


def test_status_3_low_with_no_session_armed():
    model = xm.XcModel(sessions=4)
    assert status(model) == 0
    assert not model.all_ready()


def test_two_sessions_ready_in_one_frame_set_status_2_once():
    model = ready_model()
    assert status(model) & 0xC == 0
    run_frames(model, 8, 9)
    assert status(model) & 0xC == 0
    model.run_frame(10)
    assert status(model) & 0xC == 0xC
    assert model.ready_events == 1
    assert [session.ready() for session in model.sessions[:2]] == [True, True]


def test_status_2_sticky_and_cleared_by_write_of_1():
    model = ready_model()
    run_frames(model, 8, 10)
    assert model.write(0x010, 0x8) is False
    assert status(model) == 0xC
    assert model.write(0x010, 0x4) is False
    assert status(model) == 0x8
    run_frames(model, 11, 12)
    assert status(model) == 0x8
    assert model.ready_events == 1


def test_clear_before_the_evaluation_group_leaves_status_2_set():
    model = ready_model()
    run_frames(model, 8, 9)
    model.run_frame(10, [(270, "write", 0x010, 0x4)])
    assert status(model) & 4
    model = ready_model()
    run_frames(model, 8, 9)
    model.run_frame(10, [(271, "write", 0x010, 0x4)])
    assert status(model) & 4 == 0


def test_status_3_low_while_an_armed_session_is_not_ready():
    model = ready_model()
    run_frames(model, 8, 10)
    model.write(0x010, 0x4)
    assert model.write(0x408, 7) is False
    assert model.write(0x108, 0x102) is False
    assert status(model) == 0
    assert model.write(0x108, 0x002) is False
    assert status(model) == 0x8


def test_status_3_low_while_an_armed_session_has_equal_copies():
    model = ready_model()
    run_frames(model, 8, 10)
    assert status(model) & 0x8
    assert model.write(0x400, 3) is False
    word = model.read(0x100)[0]
    assert word & 0x2300 == 0x0100
    run_frames(model, 11, 13)
    assert model.sessions[0].count == 0
    assert status(model) & 0x8 == 0
    assert model.write(0x100, 0x000) is False
    assert status(model) & 0x8


def test_disarm_and_commit_never_set_status_2():
    model = ready_model()
    run_frames(model, 8, 10)
    model.write(0x010, 0x4)
    model.write(0x104, 0x001)
    assert status(model) == 0x8
    model.run_frame(11, [(20, "write", 0x008, 1)])
    model.run_frame(12)
    assert model.read(0x010)[0] & 0x1
    assert status(model) & 0xC == 0
    assert not any(session.armed for session in model.sessions)


def test_session_armed_again_sets_status_2_again():
    model = ready_model()
    run_frames(model, 8, 10)
    model.write(0x010, 0x4)
    model.run_frame(11, [(20, "write", 0x100, 0x100)])
    counts = []
    for frame in range(12, 15):
        model.run_frame(frame)
        counts.append((model.sessions[0].count, status(model) & 4))
    assert counts == [(1, 0), (2, 0), (3, 4)]
    assert model.ready_events == 2


def test_count_back_to_zero_sets_status_2_again():
    model = ready_model()
    model.stimulus.paths[4].j1_errors = {10}
    run_frames(model, 8, 10)
    model.write(0x010, 0x4)
    events = []
    for frame in range(11, 15):
        model.run_frame(frame)
        events.append((model.sessions[0].count, status(model) & 4))
    assert events == [(0, 0), (1, 0), (2, 0), (3, 4)]


def test_interrupt_enable_bit_2():
    model = ready_model()
    run_frames(model, 8, 10)
    model.write(0x014, 0x3)
    assert not model.irq()
    model.write(0x014, 0xFFFFFFFF)
    assert model.read(0x014)[0] == 0x7
    assert model.irq()
    model.write(0x014, 0x4)
    assert model.irq()
    model.write(0x010, 0x4)
    assert not model.irq()
