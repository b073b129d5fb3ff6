// -----------------------------------------------------------------------------
// courser_revision_pkg.sv   Revision selected by COURSER_FINAL
// -----------------------------------------------------------------------------

package courser_revision_pkg;

`ifdef COURSER_FINAL
  parameter int REVISION = 1;
`else
  parameter int REVISION = 0;
`endif

endpackage
