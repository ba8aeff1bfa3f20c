Releases built again from their commits
=======================================

On an empty build folder at commit 4027a5d we ran ``make release-1.2.1``
and ``make release-1.1`` side by side, then ``make release-1.2``,
``make release-1.0`` and ``make release-case``. Each release is built from
its own commit into ``build/release-NAME`` with the goals it was released
with, on 8 threads, and its files are compared with ``flow/releases/``.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Result
   * - 1.0
     - ee71ce9
     - DEF and netlist equal (the stream holds its write time and is not
       compared)
   * - 1.1
     - f569f2a
     - DEF, stream and netlist equal
   * - 1.2
     - e0ab76e
     - DEF, stream and netlist equal
   * - 1.2.1
     - 9dc068e
     - release 1.2 rebuilt inside it from e0ab76e, then the metal patch:
       patched DEF, stream and netlist equal

``make release-case`` passed: the comparison refused the release 1.2 build
against ``tests/cases/release_altered.sha256`` with "is not release 1.2".
Each build took a few minutes of wall time. Sign-off was not run on the
rebuilt releases; their sign-off records stand as written.
