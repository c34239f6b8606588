.. =====================================================================
.. release_tags.rst   release tags created in a fresh clone
.. =====================================================================

==========================
Release tags
==========================

The repository's history holds branch main, and a clone of it carries no
tags. The README's release table gives each release's tag with its full
commit id, and each release record in ``runs/`` gives the same id.
``make release-tags`` (``scripts/release_tags.py``) reads the table, checks
each record against it, and creates every missing tag on its commit.

1 Run in a fresh clone
======================

A clone of main at commit 8872e16, taken on 2026-12-23 with no tags, ran
``make release-tags`` and then ``git checkout v1.2``::

    created  v1.0  74af8267f3ee60ee4e8455a99130947469aef29f
    created  v1.0.1  c9c71e3f6d663e3f5093edcae01c80180bbb58d2
    created  v1.1  c9c71e3f6d663e3f5093edcae01c80180bbb58d2
    created  v1.1.1  b3c160c554fb3fe2b79ddcd671b007c510bbf5e8
    created  v1.2  1c4b06a3b538ae3d153464f0588c866c43ac7367
    pass  5 release tags, 5 release records

    1c4b06a Give the merged top's global route overflow in its pending row: ...
    HEAD detached at v1.2
    nothing to commit, working tree clean

A second run in the same clone keeps the five tags and passes.

2 Bad inputs
============

The script was run once on each of the following inputs in the same clone,
and failed each time with the line given.

==================================== ==============================================================
Input                                Result
==================================== ==============================================================
Table and record with the last digit ``FAIL  v1.2: commit 1c4b06a...c7368 is not in this clone's
of v1.2's commit changed             history``
Table alone changed as above         ``FAIL  runs/release_1.2.rst does not give the full commit id
                                     1c4b06a...c7368 of v1.2``
Tag ``v1.2`` already on b3c160c      ``FAIL  v1.2 already names b3c160c5..., not 1c4b06a3...``
Record 1.1.1 with the short id only  ``FAIL  .../release_1.1.1.rst does not give the full commit
                                     id b3c160c5... of v1.1.1``
A record ``release_1.3.rst`` with no ``FAIL  .../release_1.3.rst has no row in the release table
table row                            of README.rst``
Table without its release rows       ``FAIL  no release rows with a tag and a full commit id in
                                     ...``
==================================== ==============================================================

The tags are not created by ``make ci``, since CI's checkout may not hold
the whole history.
