// =============================================================================
// model_tb.f
// Sources of the reference model self-test
// =============================================================================

model/tdc_model_pkg.sv
tests/unit/model_tb.sv
