{
  "top": "courser_slice",
  "files": [
    "rtl/common/courser_revision_pkg.sv",
    "rtl/common/courser_clock_gate.sv",
    "rtl/common/courser_reset_sync.sv",
    "rtl/common/courser_sram_64x21.sv",
    "rtl/common/courser_sram_64x256.sv",
    "rtl/common/courser_sync.sv",
    "rtl/slice/courser_slice.sv",
    "rtl/slice/courser_slice_counter.sv",
    "rtl/slice/courser_slice_registers.sv",
    "rtl/slice/courser_slice_rx.sv",
    "rtl/slice/courser_slice_rx_gather.sv",
    "rtl/slice/courser_slice_rx_queue.sv",
    "rtl/slice/courser_slice_rx_transcoder.sv",
    "rtl/slice/courser_slice_tx.sv",
    "rtl/slice/courser_slice_tx_readahead.sv",
    "rtl/slice/courser_slice_tx_transcoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7092,
      "target_ns": 0.7092
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "courser_tb",
    "files": [
      "rtl/common/courser_revision_pkg.sv",
      "rtl/common/courser_clock_gate.sv",
      "rtl/common/courser_reset_sync.sv",
      "rtl/common/courser_sram_64x21.sv",
      "rtl/common/courser_sram_64x256.sv",
      "rtl/common/courser_sync.sv",
      "rtl/aligner/courser_aligner.sv",
      "rtl/aligner/courser_aligner_counter.sv",
      "rtl/aligner/courser_aligner_descrambler.sv",
      "rtl/aligner/courser_aligner_registers.sv",
      "rtl/aligner/courser_aligner_rx.sv",
      "rtl/aligner/courser_aligner_rx_extract.sv",
      "rtl/aligner/courser_aligner_rx_offset.sv",
      "rtl/aligner/courser_aligner_rx_transcoder.sv",
      "rtl/aligner/courser_aligner_scrambler.sv",
      "rtl/aligner/courser_aligner_tx.sv",
      "rtl/aligner/courser_aligner_tx_scheduler.sv",
      "rtl/aligner/courser_aligner_tx_shifter.sv",
      "rtl/aligner/courser_aligner_tx_transcoder.sv",
      "rtl/top/courser.sv",
      "rtl/top/courser_ahb_slave.sv",
      "rtl/top/courser_counter.sv",
      "rtl/top/courser_crossing.sv",
      "rtl/top/courser_register_file.sv",
      "rtl/top/courser_reset_distribution.sv",
      "rtl/top/courser_ring_master.sv",
      "rtl/top/courser_spine.sv",
      "tb/top/courser_bench_pkg.sv",
      "tb/top/courser_tb_ahb.sv",
      "tb/top/courser_tb_decoder.sv",
      "tb/top/courser_tb_encoder.sv",
      "tb/top/courser_tb_shim_rx.sv",
      "tb/top/courser_tb_shim_tx.sv",
      "tb/top/courser_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/errors.dec.hex",
      "tests/cases/errors.enc.hex",
      "tests/cases/errors.len.hex",
      "tests/cases/errors.rx0.hex",
      "tests/cases/errors.rx1.hex",
      "tests/cases/errors.rx2.hex",
      "tests/cases/errors.rx3.hex",
      "tests/cases/errors.rx_end.hex",
      "tests/cases/errors.spine_rx.hex",
      "tests/cases/errors.spine_tx.hex",
      "tests/cases/errors.tx0.hex",
      "tests/cases/errors.tx1.hex",
      "tests/cases/errors.tx2.hex",
      "tests/cases/errors.tx3.hex",
      "tests/cases/errors.tx_start.hex",
      "tests/cases/offsets.dec.hex",
      "tests/cases/offsets.enc.hex",
      "tests/cases/offsets.len.hex",
      "tests/cases/offsets.rx0.hex",
      "tests/cases/offsets.rx1.hex",
      "tests/cases/offsets.rx2.hex",
      "tests/cases/offsets.rx3.hex",
      "tests/cases/offsets.rx_end.hex",
      "tests/cases/offsets.spine_rx.hex",
      "tests/cases/offsets.spine_tx.hex",
      "tests/cases/offsets.tx0.hex",
      "tests/cases/offsets.tx1.hex",
      "tests/cases/offsets.tx2.hex",
      "tests/cases/offsets.tx3.hex",
      "tests/cases/offsets.tx_start.hex",
      "tests/cases/short.dec.hex",
      "tests/cases/short.enc.hex",
      "tests/cases/short.len.hex",
      "tests/cases/short.rx0.hex",
      "tests/cases/short.rx1.hex",
      "tests/cases/short.rx2.hex",
      "tests/cases/short.rx3.hex",
      "tests/cases/short.rx_end.hex",
      "tests/cases/short.spine_rx.hex",
      "tests/cases/short.spine_tx.hex",
      "tests/cases/short.tx0.hex",
      "tests/cases/short.tx1.hex",
      "tests/cases/short.tx2.hex",
      "tests/cases/short.tx3.hex",
      "tests/cases/short.tx_start.hex",
      "tests/cases/start.dec.hex",
      "tests/cases/start.enc.hex",
      "tests/cases/start.len.hex",
      "tests/cases/start.rx0.hex",
      "tests/cases/start.rx1.hex",
      "tests/cases/start.rx2.hex",
      "tests/cases/start.rx3.hex",
      "tests/cases/start.rx_end.hex",
      "tests/cases/start.spine_rx.hex",
      "tests/cases/start.spine_tx.hex",
      "tests/cases/start.tx0.hex",
      "tests/cases/start.tx1.hex",
      "tests/cases/start.tx2.hex",
      "tests/cases/start.tx3.hex",
      "tests/cases/start.tx_start.hex",
      "tests/cases/workload.dec.hex",
      "tests/cases/workload.enc.hex",
      "tests/cases/workload.len.hex",
      "tests/cases/workload.rx0.hex",
      "tests/cases/workload.rx1.hex",
      "tests/cases/workload.rx2.hex",
      "tests/cases/workload.rx3.hex",
      "tests/cases/workload.rx_end.hex",
      "tests/cases/workload.spine_rx.hex",
      "tests/cases/workload.spine_tx.hex",
      "tests/cases/workload.tx0.hex",
      "tests/cases/workload.tx1.hex",
      "tests/cases/workload.tx2.hex",
      "tests/cases/workload.tx3.hex",
      "tests/cases/workload.tx_start.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=stall",
      "+test=start_fill",
      "+test=core_reset,short_core_reset",
      "+test=fabric_reset,fabric_reset_data",
      "+test=registers",
      "+test=grants",
      "+test=long_count"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "model/instance.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/settings.tcl",
    "sdc": [
      "constraints/slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}