# Reference model self-test

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from idu_model import (  # noqa: E402
    CLASS_A, CLASS_B, CLASS_I, CLASS_LB, CLASS_LI, CLASS_M, FrameValues, IduModel, KIND_FR,
    KIND_GR, KIND_NONE, KIND_PR, Operation, WindowBundle, decode_operation, form_group,
    make_bundle, predecode, rename_fr, rename_gr, rename_pr,
)


def syllable(major, field1=0, field2=0, field3=0, field4=0, qp=0, extra=0):
    return (qp | field1 << 6 | field2 << 13 | field3 << 20 | field4 << 27 | major << 37) | extra


def window_bundle(template, syllables, taken=0, fault=0, slot=0, thread=0):
    words = predecode(make_bundle(template, syllables), taken, fault)
    return WindowBundle(thread, slot, words)


def ports_of(result):
    return [port for port, _ in result.operations]


ADD = syllable(0x8, 1, 2, 3)          # A-type, GR GR GR
CMP = syllable(0xC, 1, 2, 3, 4)       # A-type, PR GR GR PR
LOAD = syllable(0x4, 40, 41, 42)      # M, GR GR GR
SHIFT = syllable(0x7, 5, 6, 7)        # I, GR GR GR
FMA = syllable(0x8, 33, 34, 35, 36)   # F, FR FR FR FR
BRANCH = syllable(0x4)                # B, br.cond (type 0), no frame change
CALL = syllable(0x5)                  # B, frame change
NOP_B = syllable(0x2)


class PortAssignment(unittest.TestCase):
    def test_a_type_with_both_i_ports_taken(self):
        # MII: add, shift, add. The second add finds both I ports taken.
        window = [window_bundle(0x00, [ADD, SHIFT, ADD])]
        base = form_group(window, 0, "base")
        self.assertEqual(ports_of(base), [4, 5])
        self.assertTrue(base.split)
        self.assertEqual((base.done, base.next_start), (0, 2))
        final = form_group(window, 0, "final")
        self.assertEqual(ports_of(final), [4, 5, 0])
        self.assertFalse(final.split)
        self.assertEqual((final.done, final.next_start), (1, 0))

    def test_a_type_takes_lowest_free_m_port(self):
        # MMI + MMI: load, add, add / load, add, shift
        window = [window_bundle(0x08, [LOAD, ADD, ADD]), window_bundle(0x09, [LOAD, ADD, SHIFT])]
        base = form_group(window, 0, "base")
        self.assertEqual(ports_of(base), [0, 4, 5, 1])
        self.assertTrue(base.split)
        self.assertEqual((base.done, base.next_start), (1, 1))
        final = form_group(window, 0, "final")
        self.assertEqual(ports_of(final), [0, 4, 5, 1, 2])
        self.assertTrue(final.split)
        self.assertEqual((final.done, final.next_start), (1, 2))

    def test_full_window_on_every_kind(self):
        # MFI + MMB fills six ports of four kinds
        window = [window_bundle(0x0C, [LOAD, FMA, SHIFT]), window_bundle(0x19, [LOAD, LOAD, BRANCH])]
        for revision in ("base", "final"):
            result = form_group(window, 0, revision)
            self.assertEqual(ports_of(result), [0, 6, 4, 1, 2, 8])
            self.assertEqual((result.done, result.next_start, result.split), (2, 0, False))

    def test_branch_ports_run_out(self):
        # BBB + MBB: the fifth B finds no port
        window = [window_bundle(0x16, [NOP_B, NOP_B, NOP_B]), window_bundle(0x12, [LOAD, NOP_B, NOP_B])]
        result = form_group(window, 0, "base")
        self.assertEqual(ports_of(result), [8, 9, 10, 0])
        self.assertEqual(result.split_at, (1, 1, CLASS_B))
        self.assertEqual((result.done, result.next_start), (1, 1))

    def test_long_pairs(self):
        # MLX with movl takes an I port, with brl a B port, each as one operation
        movl = syllable(0x6, 50)
        brl = syllable(0xC)
        window = [window_bundle(0x04, [LOAD, 0x155, movl]), window_bundle(0x05, [ADD, 0x2AA, brl])]
        result = form_group(window, 0, "base")
        self.assertEqual(ports_of(result), [0, 4, 5, 8])
        pair = result.operations[1][1]
        self.assertEqual((pair.op_class, pair.position, pair.syllable, pair.extension),
                         (CLASS_LI, 1, movl, 0x155))
        self.assertEqual(result.operations[3][1].op_class, CLASS_LB)
        self.assertEqual(result.done, 2)

    def test_pair_leaves_together(self):
        # Two movl pairs need three I ports with the add: the second pair splits off whole
        movl = syllable(0x6, 50)
        window = [window_bundle(0x04, [ADD, 0, movl]), window_bundle(0x05, [LOAD, 0, movl])]
        result = form_group(window, 0, "final")
        self.assertEqual(ports_of(result), [4, 5, 0])
        self.assertTrue(result.split)
        self.assertEqual((result.done, result.next_start), (1, 1))


class GroupEnd(unittest.TestCase):
    def test_stop_inside_bundle(self):
        # Template 02 stops after slot 1
        window = [window_bundle(0x02, [LOAD, SHIFT, SHIFT]), window_bundle(0x08, [LOAD, LOAD, SHIFT])]
        result = form_group(window, 0, "base")
        self.assertEqual(len(result.operations), 2)
        self.assertEqual((result.done, result.next_start, result.split), (0, 2, False))
        self.assertEqual(result.operations[-1][1].stop, 1)
        second = form_group(window, 2, "base")
        self.assertEqual(ports_of(second), [4, 0, 1, 5])
        self.assertEqual(second.done, 2)

    def test_taken_drops_rest_of_bundle(self):
        # Taken mark on slot 0 ends the group and drops slots 1 and 2
        window = [window_bundle(0x08, [LOAD, LOAD, SHIFT], taken=1), window_bundle(0x08, [LOAD, LOAD, SHIFT])]
        result = form_group(window, 0, "base")
        self.assertEqual(len(result.operations), 1)
        self.assertEqual(result.operations[0][1].taken, 1)
        self.assertEqual((result.done, result.next_start), (1, 0))

    def test_taken_on_long_pair_moves_to_x(self):
        movl = syllable(0x6, 50)
        bundle = window_bundle(0x04, [LOAD, 0, movl], taken=2)
        self.assertEqual(bundle.takens, [0, 0, 1])
        result = form_group([bundle], 0, "base")
        self.assertEqual(result.operations[1][1].taken, 1)

    def test_frame_change_ends_group(self):
        window = [window_bundle(0x10, [LOAD, SHIFT, CALL]), window_bundle(0x08, [LOAD, LOAD, SHIFT])]
        result = form_group(window, 0, "base")
        self.assertEqual(len(result.operations), 3)
        self.assertTrue(result.frame_change)
        self.assertEqual(result.done, 1)

    def test_exception_bundle(self):
        # A faulted bundle B ends the group before it, then issues alone on B0
        faulted = window_bundle(0x08, [LOAD, syllable(0x5, 9), SHIFT], fault=2, slot=7)
        window = [window_bundle(0x08, [LOAD, LOAD, SHIFT], slot=6), faulted]
        result = form_group(window, 0, "base")
        self.assertEqual(ports_of(result), [0, 1, 4])
        self.assertEqual(result.done, 1)
        alone = form_group([faulted], 0, "base")
        self.assertEqual(ports_of(alone), [8])
        operation = alone.operations[0][1]
        self.assertEqual((operation.op_class, operation.fault, operation.first, operation.last,
                          operation.syllable), (CLASS_B, 2, 1, 1, LOAD))

    def test_reserved_template(self):
        bundle = window_bundle(0x1E, [LOAD, LOAD, LOAD])
        self.assertEqual(bundle.classes, [CLASS_B] * 3)
        self.assertEqual(bundle.stops, [0, 0, 0])
        self.assertTrue(bundle.exception)

    def test_classes(self):
        bundle = window_bundle(0x08, [LOAD, ADD, CMP])
        self.assertEqual(bundle.classes, [CLASS_M, CLASS_A, CLASS_A])
        bundle = window_bundle(0x08, [syllable(0xE), syllable(0x9), syllable(0xD)])
        self.assertEqual(bundle.classes, [CLASS_A, CLASS_A, CLASS_A])
        self.assertEqual(window_bundle(0x00, [LOAD, SHIFT, SHIFT]).classes, [CLASS_M, CLASS_I, CLASS_I])
        brl_call = window_bundle(0x04, [LOAD, 0, syllable(0xD)])
        self.assertEqual((brl_call.classes[1], brl_call.frame_marks), (CLASS_LB, [0, 0, 1]))
        alloc = window_bundle(0x08, [syllable(0x1, extra=6 << 33), LOAD, SHIFT])
        self.assertEqual(alloc.frame_marks, [1, 0, 0])
        wtop = window_bundle(0x16, [syllable(0x4, extra=3 << 6), syllable(0x4, extra=1 << 6), CALL])
        self.assertEqual(wtop.frame_marks, [1, 0, 1])


class Renaming(unittest.TestCase):
    frame = FrameValues(sof=40, sol=20, sor=2, rrb_gr=5, rrb_fr=7, rrb_pr=3, bof=10)

    def test_general_registers(self):
        # Rotating region is r32 to r47; r40 rotates to r45, then the frame base adds 10
        self.assertEqual(rename_gr(5, self.frame), 5)
        self.assertEqual(rename_gr(40, self.frame), 55)
        self.assertEqual(rename_gr(47, self.frame), 46)
        self.assertEqual(rename_gr(48, self.frame), 58)
        self.assertEqual(rename_gr(50, self.frame), 60)
        self.assertEqual(rename_gr(127, self.frame), 41)

    def test_float_and_predicate_registers(self):
        self.assertEqual(rename_fr(31, self.frame), 31)
        self.assertEqual(rename_fr(100, self.frame), 107)
        self.assertEqual(rename_fr(127, self.frame), 38)
        self.assertEqual(rename_pr(10, self.frame), 10)
        self.assertEqual(rename_pr(20, self.frame), 23)
        self.assertEqual(rename_pr(63, self.frame), 18)

    def test_bases_beyond_their_ranges(self):
        # sor 15 rotates r122 to 32 + 110, past r127, and bof 90 then wraps it twice
        frame = FrameValues(sof=127, sol=0, sor=15, rrb_gr=20, rrb_fr=127, rrb_pr=63, bof=90)
        self.assertEqual(rename_gr(122, frame), 40)
        self.assertEqual(rename_gr(127, frame), 45)
        self.assertEqual(rename_gr(40, frame), 54)
        self.assertEqual(rename_fr(127, frame), 62)
        self.assertEqual(rename_fr(32, frame), 63)
        self.assertEqual(rename_pr(63, frame), 30)
        self.assertEqual(rename_pr(16, frame), 31)

        # rrb_gr at or beyond 8 sor, and bof beyond 95
        frame = FrameValues(sor=13, rrb_gr=120, bof=127)
        self.assertEqual(rename_gr(127, frame), 70)
        self.assertEqual(rename_gr(32, frame), 79)
        frame = FrameValues(sor=0, rrb_gr=127, bof=127)
        self.assertEqual(rename_gr(100, frame), 35)

        # Compare: PR GR GR PR, qp p17, r80 beyond 32 + sof
        operation = Operation(syllable=syllable(0xC, 20, 80, 3, 63, qp=17), op_class=CLASS_A,
                              position=2, thread=3, slot=45, first=1)
        value = operation.encode(self.frame, split=True, group=4097)
        self.assertEqual(value >> 160, 0)
        fields = decode_operation(value)
        self.assertEqual((fields["reg1"], fields["reg2"], fields["reg3"], fields["reg4"]), (23, 90, 3, 18))
        self.assertEqual(fields["qp"], 20)
        self.assertEqual(fields["kinds"], (KIND_PR, KIND_GR, KIND_GR, KIND_PR))
        self.assertEqual((fields["thread"], fields["slot"], fields["position"], fields["class"]), (3, 45, 2, CLASS_A))
        self.assertEqual((fields["first"], fields["last"], fields["split"], fields["group"]), (1, 0, 1, 1))
        self.assertEqual(fields["out_of_frame"], 1)

    def test_memory_float_load(self):
        operation = Operation(syllable=syllable(0x6, 40, 33, 70, 99), op_class=CLASS_M)
        fields = decode_operation(operation.encode(self.frame, split=False, group=0))
        self.assertEqual(fields["kinds"], (KIND_FR, KIND_FR, KIND_GR, KIND_NONE))
        self.assertEqual((fields["reg1"], fields["reg2"], fields["reg3"], fields["reg4"]), (47, 40, 80, 0))
        self.assertEqual(fields["out_of_frame"], 0)
        operation.syllable = syllable(0x6, 40, 33, 72)
        fields = decode_operation(operation.encode(self.frame, split=False, group=0))
        self.assertEqual(fields["out_of_frame"], 1)


def idle_inputs():
    return {"rst_n": 1, "fill_valid": 0, "iss_ready": [1] * 11}


def bundle_inputs(thread, bundle, epoch=0, lane=0):
    inputs = idle_inputs()
    inputs.update({"fill_valid": 1 << lane, "fill_thread%d" % lane: thread,
                   "fill_bundle%d" % lane: bundle, "fill_epoch%d" % lane: epoch})
    return inputs


def flush_inputs(thread, epoch):
    inputs = idle_inputs()
    inputs.update({"frame_valid": 1, "frame_thread": thread, "frame_flush": 1, "frame_epoch": epoch})
    return inputs


class PortLevel(unittest.TestCase):
    def reset(self, model, cycles=3):
        for _ in range(cycles):
            model.step({"rst_n": 0, "iss_ready": [1] * 11})

    def test_reset_and_first_fill(self):
        # rst_n low in cycles 0 to 2 (d = 3): outputs known from cycle 2, ready from 5
        model = IduModel("base")
        outputs = [model.step({"rst_n": int(cycle >= 3), "iss_ready": [1] * 11}) for cycle in range(7)]
        self.assertEqual([out["check"] for out in outputs], [0, 0, 1, 1, 1, 1, 1])
        self.assertEqual([out["fill_ready"][0] for out in outputs[2:]], [0, 0, 0, 1, 1])

    def test_latency_and_operation(self):
        # Bundle transferred in cycle 5, written in 7, cycle 0 is 8, valid in 13
        model = IduModel("base")
        self.reset(model)
        model.step(idle_inputs())
        model.step(idle_inputs())
        bundle = make_bundle(0x09, [LOAD, ADD, SHIFT])
        valid_cycles = []
        for cycle in range(5, 16):
            inputs = bundle_inputs(2, bundle) if cycle == 5 else idle_inputs()
            out = model.step(inputs)
            if any(out["iss_valid"]):
                valid_cycles.append(cycle)
                loaded = [port for port in range(11) if out["iss_load"][port]]
                self.assertEqual(loaded, [0, 4, 5])
                fields = decode_operation(out["iss_op"][5])
                self.assertEqual((fields["thread"], fields["slot"], fields["position"], fields["stop"],
                                  fields["first"], fields["last"]), (2, 0, 2, 1, 0, 1))
                fields = decode_operation(out["iss_op"][0])
                self.assertEqual((fields["position"], fields["first"], fields["last"]), (0, 1, 0))
        self.assertEqual(valid_cycles, [13])

    def test_flush_discards_and_epoch(self):
        # A call makes thread 1 wait with six bundles in its window and one in the
        # buffer; the flush offered in cycle 16 drops them and two stale bundles
        model = IduModel("base")
        self.reset(model)
        model.step(idle_inputs())
        model.step(idle_inputs())
        old = [make_bundle(0x11, [LOAD, SHIFT, CALL])]
        old += [make_bundle(0x09, [LOAD, LOAD, syllable(0x0, index)]) for index in range(1, 8)]
        new = make_bundle(0x19, [LOAD, LOAD, BRANCH])
        seen = []
        for cycle in range(5, 32):
            if 5 <= cycle <= 12:
                inputs = bundle_inputs(1, old[cycle - 5])
            elif cycle in (17, 18):
                inputs = bundle_inputs(1, old[1], epoch=0)
            elif cycle == 19:
                inputs = bundle_inputs(1, new, epoch=1)
            else:
                inputs = idle_inputs()
            if cycle == 16:
                inputs.update(flush_inputs(1, 1))
                self.assertEqual(len(model.window[1]), 6)
                self.assertEqual(sum(model.slot_valid[1]), 1)
            if cycle == 18:
                self.assertEqual((sum(model.slot_valid[1]), model.given[1], len(model.window[1])), (0, 0, 0))
            out = model.step(inputs)
            for port in range(11):
                if out["iss_load"][port]:
                    seen.append((cycle, decode_operation(out["iss_op"][port])))
        before = [fields for cycle, fields in seen if cycle <= 17]
        after = [(cycle, fields) for cycle, fields in seen if cycle > 17]
        self.assertEqual({fields["syllable"] for fields in before}, {LOAD, SHIFT, CALL})
        self.assertEqual({fields["syllable"] for _, fields in after}, {LOAD, BRANCH})
        self.assertEqual({fields["slot"] for _, fields in after}, {0})
        self.assertEqual(min(cycle for cycle, _ in after), 27)
        self.assertEqual(model.epoch[1], 1)
        self.assertEqual(model.group_count[1], 2)

    def test_flush_leaves_output_registers(self):
        # A held operation of thread 0 stays valid through its own flush
        model = IduModel("base")
        self.reset(model)
        model.step(idle_inputs())
        model.step(idle_inputs())
        bundle = make_bundle(0x11, [LOAD, SHIFT, BRANCH])
        for cycle in range(5, 13):
            model.step(bundle_inputs(0, bundle) if cycle == 5 else idle_inputs())
        stalled = idle_inputs()
        stalled["iss_ready"] = [0] * 11
        out = model.step(dict(flush_inputs(0, 2), iss_ready=[0] * 11))
        self.assertEqual(out["iss_valid"][0], 1)
        for _ in range(3):
            out = model.step(stalled)
            self.assertEqual([out["iss_valid"][port] for port in (0, 4, 8)], [1, 1, 1])
        out = model.step(idle_inputs())
        self.assertEqual(model.port_valid, [0] * 11)

    def test_frame_update_timing(self):
        # The group is renamed in cycle 11; an update offered in 9 is taken in 10 and
        # applies, one offered in 10 is taken in 11 and does not
        bundle = make_bundle(0x09, [LOAD, ADD, SHIFT])
        results = {}
        for offered in (9, 10):
            model = IduModel("base")
            self.reset(model)
            model.step(idle_inputs())
            model.step(idle_inputs())
            for cycle in range(5, 14):
                inputs = bundle_inputs(0, bundle) if cycle == 5 else idle_inputs()
                if cycle == offered:
                    inputs.update({"frame_valid": 1, "frame_thread": 0, "frame_sof": 40, "frame_sor": 2,
                                   "frame_rrb_gr": 5, "frame_bof": 10})
                out = model.step(inputs)
            results[offered] = decode_operation(out["iss_op"][0])["reg1"]
        self.assertEqual(results, {9: 55, 10: 40})

    def test_config_read_and_counter_write(self):
        model = IduModel("final")
        self.reset(model)
        model.step(idle_inputs())
        model.step(idle_inputs())
        read_id = idle_inputs()
        read_id.update({"fill_valid": 1, "fill_config": 1, "fill_thread0": 3, "fill_bundle0": 0x00})
        write_scratch = dict(read_id, fill_bundle0=0x103 | (0x12345678 << 32))
        read_scratch = dict(read_id, fill_bundle0=0x03)
        responses = []
        for inputs in (read_id, write_scratch, read_scratch, idle_inputs(), idle_inputs()):
            out = model.step(inputs)
            if out["resp_valid"]:
                responses.append(out["resp_data"])
        self.assertEqual(responses, [0x49445502, 0x12345678])


def config_inputs(address, write=False, data=0, thread=0):
    inputs = idle_inputs()
    inputs.update({"fill_valid": 1, "fill_config": 1, "fill_thread0": thread,
                   "fill_bundle0": address | int(write) << 8 | data << 32})
    return inputs


class Eco1(unittest.TestCase):
    def ready_model(self, revision="eco1"):
        model = IduModel(revision)
        for _ in range(3):
            model.step({"rst_n": 0, "iss_ready": [1] * 11})
        model.step(idle_inputs())
        model.step(idle_inputs())
        return model

    def answers(self, model, sequence):
        responses = []
        for inputs in sequence + [idle_inputs(), idle_inputs()]:
            out = model.step(inputs)
            if out["resp_valid"]:
                responses.append(out["resp_data"])
        return responses

    def test_id_and_ctrl(self):
        # Bit 4 reads back in eco1 alone, and every reset clears it
        sequence = [config_inputs(0x00), config_inputs(0x01), config_inputs(0x01, True, 0xFFFFFFFF),
                    config_inputs(0x01), config_inputs(0x01, True, 0xFFFFFFEF), config_inputs(0x01)]
        model = self.ready_model("eco1")
        self.assertEqual(self.answers(model, sequence), [0x49445503, 0x0F, 0x1F, 0x0F])
        self.assertEqual(self.answers(model, [config_inputs(0x01, True, 0x1F)]), [])
        for _ in range(2):
            model.step({"rst_n": 0, "iss_ready": [1] * 11})
        for _ in range(2):
            model.step(idle_inputs())
        self.assertEqual(self.answers(model, [config_inputs(0x01)]), [0x0F])
        final = self.ready_model("final")
        self.assertEqual(self.answers(final, sequence), [0x49445502, 0x0F, 0x0F, 0x0F])

    def test_rule_chosen_in_d0(self):
        # Thread 0 holds MII bundles of three adds. A CTRL write that transfers in cycle
        # a is performed in a+1; the group of a+1 keeps the base rule, the group of a+2
        # takes an M port.
        for transfer in range(9, 18):
            model = self.ready_model("eco1")
            rules = {}
            for cycle in range(5, 30):
                if cycle == transfer:
                    inputs = config_inputs(0x01, True, 0x1F, thread=1)
                elif cycle < 9:
                    inputs = bundle_inputs(0, make_bundle(0x00, [ADD, ADD, ADD]))
                    inputs.update({"fill_valid": 3, "fill_thread1": 0, "fill_bundle1": make_bundle(0x00, [ADD, CMP, ADD])})
                else:
                    inputs = idle_inputs()
                model.step(inputs)
                if "dispersed" in model.events:
                    ports = {port for _, _, _, port in model.events["placements"]}
                    rules[cycle] = (model.events["port_rule"], bool(ports & {0, 1, 2, 3}))
            self.assertIn(transfer + 1, rules)
            self.assertIn(transfer + 2, rules)
            for cycle, (rule, on_m) in rules.items():
                self.assertEqual(rule, "final" if cycle >= transfer + 2 else "base", (transfer, cycle))
                self.assertEqual(on_m, cycle >= transfer + 2, (transfer, cycle))

    def test_equal_to_base_and_final(self):
        # Random traffic: eco1 gives the base's outputs with bit 4 at 0, and the final's
        # once a write has set it ahead of the first bundle
        import gen_cases
        for write in (False, True):
            bench = gen_cases.Bench("eco1", "eco1", 11)
            bench.follow("final" if write else "base")
            if write:
                bench.fetch.config_queue.append((None, gen_cases.packet(0x01, True, 0x1F)))
            OutputInvariants.run_random(None, bench, gen_cases)
            groups = bench.events("placements")
            on_m = [cycle for cycle, placements in groups
                    if any(op_class == CLASS_A and port < 4 for _, _, op_class, port in placements)]
            self.assertGreater(len(groups), 300)
            self.assertEqual(bool(on_m), write)


class OutputInvariants(unittest.TestCase):
    def test_random_traffic(self):
        # Valid never falls without a transfer outside reset, a group loads in one
        # cycle, and each thread's group numbers count up by one between flushes
        import gen_cases
        bench = gen_cases.Bench("invariants", "final", 7)
        self.run_random(bench, gen_cases)
        previous = None
        expected_group = {}
        for cycle, word in enumerate(bench.lines):
            if not (word >> 338) & 1:
                previous = None
                continue
            valid = (word >> 377) & 0x7FF
            if previous is not None:
                held = previous[0] & ~previous[1]
                entry_reset = not (bench.lines[cycle - 2] & 1) if cycle >= 2 else True
                if not entry_reset:
                    self.assertEqual(valid & held, held, "valid fell without a transfer in cycle %d" % cycle)
            previous = (valid, (word >> 327) & 0x7FF)
        loaded_groups = {}
        for cycle, events in bench.history:
            group = events.get("loaded")
            if group is not None and group.operations:
                key = (group.thread, group.group)
                self.assertNotIn(key, loaded_groups)
                loaded_groups[key] = cycle
                flushed = any(thread == group.thread and expected_group.get(thread) is not None
                              and flush_cycle >= expected_group[thread][1]
                              for flush_cycle, thread in bench.flushes)
                if group.thread in expected_group and not flushed:
                    self.assertEqual(group.group, (expected_group[group.thread][0] + 1) % 4096)
                expected_group[group.thread] = (group.group, cycle)
        self.assertGreater(len(loaded_groups), 300)

    def run_random(self, bench, gen_cases):
        fetch = bench.fetch
        for thread in range(4):
            fetch.programs[thread] = gen_cases.mixed_program(bench, frame_rate=0.05, taken_rate=0.08,
                                                             fault_rate=0.02, stop_rate=0.5)
        fetch.pair_rate = 0.6
        fetch.mixed_rate = 0.5
        bench.ready_policy = gen_cases.RandomReady(bench.rng, high=0.85, sticky=0.4)
        bench.frames.flush_rate = 0.01
        bench.frames.update_rate = 0.02
        gen_cases.start(bench)
        bench.run(800)


if __name__ == "__main__":
    unittest.main()
