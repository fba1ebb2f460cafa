#!/usr/bin/env python3
# ============================================================
# make_copies.py  Study copies of the locked bench and model
# ============================================================
import json
import os
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parents[2]
here = root / "build/step_study"


def patch(text, old, new, name):
    count = text.count(old)
    if count != 1:
        sys.exit(f"{name}: edit matches {count} times: {old[:60]!r}")
    return text.replace(old, new)


# Bench: step and floor plusargs, a trace of the model's inputs, and an RTL clip monitor
bench = (root / "tb/pimc_tb.sv").read_text()

bench = patch(bench,
    "        config_standard(1'b1, 1'b1, 1'b1, 3, 2, 4096);\n",
    "        if (!$value$plusargs(\"nlms_step=%d\", study_step))\n"
    "            study_step = 3;\n"
    "        if (!$value$plusargs(\"nlms_delta=%d\", study_delta))\n"
    "            study_delta = 4096;\n"
    "        config_standard(1'b1, 1'b1, 1'b1, study_step, 2, study_delta);\n",
    "bench config")

bench = patch(bench,
    "        note($sformatf(\"workload: %0d clusters, receive phase %0d, NLMS step m = 3, DELTA 4096\", num_clusters, rx_phase));\n",
    "        note($sformatf(\"workload: %0d clusters, receive phase %0d, NLMS step m = %0d, DELTA %0d\", num_clusters, rx_phase,\n"
    "                       study_step, study_delta));\n",
    "bench note")

bench = patch(bench,
    "    task automatic test_workload();\n",
    "    int study_step;\n"
    "    int study_delta;\n"
    "\n"
    "    task automatic test_workload();\n",
    "bench study fields")

bench = patch(bench,
    "        item = model_queue.pop_front();\n",
    "        item = model_queue.pop_front();\n"
    "        trace_item(item);\n",
    "bench trace hook")

trace = r'''
    // ============================================================
    // Step study: trace of the model's inputs and RTL clips
    // ============================================================

    int trace_file = 0;

    initial begin : trace_open
        string name;
        if ($value$plusargs("trace=%s", name))
            trace_file = $fopen(name, "w");
    end

    function automatic void trace_item(model_item item);
        period_record r;
        if (trace_file == 0)
            return;
        case (item.kind)
            ITEM_PERIOD: begin
                r = item.record;
                $fdisplay(trace_file, "P %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                          r.n, r.tx_valid, r.tx_i, r.tx_q, r.rx_valid, r.rx_i, r.rx_q,
                          r.rx_first_valid, r.rx_first_i, r.rx_first_q, r.out_seen, r.out_i, r.out_q);
            end
            ITEM_WRITE:    $fdisplay(trace_file, "W %0d %0d %0d %0d", item.addr, item.data, item.strb, item.err);
            ITEM_RESET:    $fdisplay(trace_file, "R");
            ITEM_START:    $fdisplay(trace_file, "S");
            ITEM_OFFPHASE: $fdisplay(trace_file, "O");
            default: ;
        endcase
    endfunction

    // A clip pends from a taken delta to its cluster's commit, and counts
    // only where that commit is taken.
    for (genvar k = 0; k < 3; k++) begin : g_clip
        bit pending = 1'b0;
        always @(posedge clk) begin
            if (dut.g_cluster[k].u_cluster.reset) begin
                pending <= 1'b0;
            end else if (dut.g_cluster[k].u_cluster.nlms_commit) begin
                if (dut.g_cluster[k].u_cluster.nlms_taken && pending)
                    $display("CLIP rtl cluster %0d period %0d", k, current_period() + 1);
                pending <= 1'b0;
            end else if (dut.g_cluster[k].u_cluster.cluster_applied) begin
                pending <= 1'b0;
            end else if (dut.g_cluster[k].u_cluster.delta_taken &&
                         (dut.g_cluster[k].u_cluster.adapted_real >  20'sd131071 ||
                          dut.g_cluster[k].u_cluster.adapted_real < -20'sd131072 ||
                          dut.g_cluster[k].u_cluster.adapted_imag >  20'sd131071 ||
                          dut.g_cluster[k].u_cluster.adapted_imag < -20'sd131072)) begin
                pending <= 1'b1;
            end
        end
    end

endmodule
'''
bench = patch(bench, "\nendmodule\n", trace, "bench end")
bench = patch(bench,
    "        total = WORKLOAD_PERIODS;\n",
    "        if (!$value$plusargs(\"periods=%d\", total))\n"
    "            total = WORKLOAD_PERIODS;\n",
    "bench length")
bench = patch(bench, "        budget_us = 200.0;\n",
    "        budget_us = 200.0;\n"
    "        if ($test$plusargs(\"periods=\"))\n"
    "            budget_us = 2000.0;\n",
    "bench watchdog")
bench = patch(bench, "    import pimc_model_pkg::pimc_model;", "    import pimc_model_study_pkg::pimc_model;", "bench import")
bench = patch(bench,
    "        if (test_name == \"workload\")\n            judge_cancellation();\n",
    "        if (test_name == \"workload\") begin\n"
    "            judge_cancellation();\n"
    "            foreach (model.clip_list[i])\n"
    "                $display(\"CLIP model period %0d\", model.clip_list[i]);\n"
    "            $display(\"CLIPS model %0d parts in %0d commits, first period %0d\", model.clip_count, model.clip_periods, model.clip_first);\n"
    "        end\n",
    "bench clip report")
here.mkdir(parents=True, exist_ok=True)
(here / "pimc_tb_study.sv").write_text(bench)

# Model: committed clips recorded with the period of their commit
model = (root / "model/pimc_model_pkg.sv").read_text()
model = patch(model, "package pimc_model_pkg;", "package pimc_model_study_pkg;", "model name")
model = patch(model,
    "    int clusters;\n    int loop_turns;\n",
    "    int clusters;\n    int loop_turns;\n"
    "    int clip_count;\n    longint clip_first;\n    longint clip_last;\n"
    "    int clip_periods;\n    longint clip_list[$];\n",
    "model fields")
model = patch(model,
    "      clusters   = num_clusters;\n",
    "      clusters   = num_clusters;\n"
    "      clip_count   = 0;\n      clip_first   = -1;\n      clip_last    = -1;\n      clip_periods = 0;\n",
    "model new")
model = patch(model,
    "      // Update on the coefficients in force\n      for (int j = 0; j < 8; j++) begin\n",
    "      // Update on the coefficients in force\n      clipped = 0;\n      for (int j = 0; j < 8; j++) begin\n",
    "model clip init")
model = patch(model,
    "        c_i = sat(coefficient(k, j, 0) + rnd(p_i, int'(shift)), 18);\n"
    "        c_q = sat(coefficient(k, j, 1) + rnd(p_q, int'(shift)), 18);\n",
    "        c_i = sat(coefficient(k, j, 0) + rnd(p_i, int'(shift)), 18);\n"
    "        c_q = sat(coefficient(k, j, 1) + rnd(p_q, int'(shift)), 18);\n"
    "        if (c_i != coefficient(k, j, 0) + rnd(p_i, int'(shift)))\n          clipped++;\n"
    "        if (c_q != coefficient(k, j, 1) + rnd(p_q, int'(shift)))\n          clipped++;\n",
    "model clip test")
model = patch(model,
    "        live[coef_word(k, j, 1)] = {14'd0, c_q[17:0]};\n      end\n    endfunction\n",
    "        live[coef_word(k, j, 1)] = {14'd0, c_q[17:0]};\n      end\n"
    "      if (clipped > 0) begin\n"
    "        clip_count = clip_count + clipped;\n"
    "        clip_periods++;\n"
    "        if (clip_first < 0)\n          clip_first = next_period;\n"
    "        clip_last = next_period;\n        clip_list.push_back(next_period);\n"
    "      end\n"
    "    endfunction\n",
    "model clip record")
model = patch(model,
    "      longint c_q;\n\n      k   = record_nlms_k[r];\n",
    "      longint c_q;\n      int clipped;\n\n      k   = record_nlms_k[r];\n",
    "model clip decl")
(here / "pimc_model_study_pkg.sv").write_text(model)
print("copies written")


# File list for the simulator
design = json.loads((root / "design.json").read_text())
kit = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
lines = [str(root / name) for name in design["files"]]
lines += [str(root / "rtl/fakeram_256x64_model.v"), "-v " + str(kit / "asap7sc7p5t_SEQ_RVT_TT_220101.v")]
lines += [str(here / "pimc_model_study_pkg.sv"), str(here / "pimc_tb_study.sv")]
(here / "bench.f").write_text("\n".join(lines) + "\n")
